// AHB-Lite slave in the fab_clk domain and the fab half of the host crossing.
// ID and FAB_STATUS are answered here. Every access from 0x010 up is passed
// to the core by a four-phase request and acknowledge, with the address,
// write flag and write data held in registers that have no reset, and it
// completes when the synchronised acknowledge comes back.
module sce_host_fab (
  input  logic        clk,
  input  logic        rst,

  // AHB-Lite slave
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // crossing to the core
  output logic        cross_req,
  output logic [9:0]  cross_addr,
  output logic        cross_write,
  output logic [31:0] cross_wdata,
  input  logic        cross_ack,
  input  logic [31:0] cross_rdata,
  input  logic        cross_error,
  input  logic        core_ready
);

  localparam logic [31:0] ID_VALUE = 32'h05CE_0100;

  localparam logic [2:0] STATE_IDLE    = 3'd0;
  localparam logic [2:0] STATE_LOCAL   = 3'd1;
  localparam logic [2:0] STATE_WDATA   = 3'd2;
  localparam logic [2:0] STATE_PENDING = 3'd3;
  localparam logic [2:0] STATE_WAIT    = 3'd4;
  localparam logic [2:0] STATE_ERROR   = 3'd5;

  logic [2:0]  state_q;
  logic        hreadyout_q;
  logic        hresp_q;
  logic [31:0] hrdata_q;
  logic [1:0]  local_select_q;
  logic [31:0] local_rdata;
  logic        req_q;
  logic [9:0]  held_addr;
  logic        held_write;
  logic [31:0] held_wdata;

  logic        ack_sync;
  logic        ready_sync;
  logic        transfer;
  logic        bad_access;
  logic        local_access;

  // synchronisers
  // Neither has a reset. After a fab reset the acknowledge must still show a
  // level that the core has not yet dropped, and core readiness must be known
  // in the first cycle so that the first access is not refused.
  sce_sync_bit u_ack_sync (
    .clk(clk),
    .rst(1'b0),
    .d  (cross_ack),
    .q  (ack_sync)
  );

  sce_sync_bit u_ready_sync (
    .clk(clk),
    .rst(1'b0),
    .d  (core_ready),
    .q  (ready_sync)
  );

  // address phase
  assign transfer     = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign bad_access   = (ahb_hsize != 3'd2) | (ahb_haddr[1:0] != 2'd0);
  assign local_access = (ahb_haddr[11:4] == 8'd0);

  // local registers
  always_comb begin
    case (local_select_q)
      2'd0:    local_rdata = ID_VALUE;
      2'd1:    local_rdata = {31'd0, ready_sync};
      default: local_rdata = 32'd0;
    endcase
  end

  // transfer state
  always_ff @(posedge clk) begin
    if (rst) begin
      state_q        <= STATE_IDLE;
      hreadyout_q    <= 1'b1;
      hresp_q        <= 1'b0;
      hrdata_q       <= 32'd0;
      local_select_q <= 2'd0;
      req_q          <= 1'b0;
    end else begin
      case (state_q)
        STATE_IDLE: begin
          hreadyout_q <= 1'b1;
          hresp_q     <= 1'b0;
          if (transfer & bad_access) begin
            hreadyout_q <= 1'b0;
            hresp_q     <= 1'b1;
            state_q     <= STATE_ERROR;
          end else if (transfer & local_access) begin
            hreadyout_q    <= 1'b0;
            local_select_q <= ahb_haddr[3:2];
            state_q        <= STATE_LOCAL;
          end else if (transfer & ~ready_sync) begin
            hreadyout_q <= 1'b0;
            hresp_q     <= 1'b1;
            state_q     <= STATE_ERROR;
          end else if (transfer & ahb_hwrite) begin
            hreadyout_q <= 1'b0;
            state_q     <= STATE_WDATA;
          end else if (transfer & ~ack_sync) begin
            hreadyout_q <= 1'b0;
            req_q       <= 1'b1;
            state_q     <= STATE_WAIT;
          end else if (transfer) begin
            hreadyout_q <= 1'b0;
            state_q     <= STATE_PENDING;
          end
        end
        STATE_LOCAL: begin
          hrdata_q    <= local_rdata;
          hreadyout_q <= 1'b1;
          state_q     <= STATE_IDLE;
        end
        STATE_WDATA, STATE_PENDING: begin
          if (~ready_sync) begin
            hresp_q <= 1'b1;
            state_q <= STATE_ERROR;
          end else if (~ack_sync) begin
            req_q   <= 1'b1;
            state_q <= STATE_WAIT;
          end else begin
            state_q <= STATE_PENDING;
          end
        end
        STATE_WAIT: begin
          if (~ready_sync) begin
            req_q   <= 1'b0;
            hresp_q <= 1'b1;
            state_q <= STATE_ERROR;
          end else if (ack_sync) begin
            req_q    <= 1'b0;
            hrdata_q <= cross_rdata;
            if (cross_error) begin
              hresp_q <= 1'b1;
              state_q <= STATE_ERROR;
            end else begin
              hreadyout_q <= 1'b1;
              state_q     <= STATE_IDLE;
            end
          end
        end
        default: begin
          hreadyout_q <= 1'b1;
          state_q     <= STATE_IDLE;
        end
      endcase
    end
  end

  // held request
  // These registers change only while no request is raised, and they have no
  // reset, so a fab reset never changes what the core may still be reading.
  always_ff @(posedge clk) begin
    if ((state_q == STATE_IDLE) & transfer & ~bad_access & ~local_access) begin
      held_addr  <= ahb_haddr[11:2];
      held_write <= ahb_hwrite;
    end
    if (state_q == STATE_WDATA) begin
      held_wdata <= ahb_hwdata;
    end
  end

  assign cross_req   = req_q;
  assign cross_addr  = held_addr;
  assign cross_write = held_write;
  assign cross_wdata = held_wdata;

  // AHB outputs
  // While the fab domain is in reset the slave reads as ready with OKAY.
  assign ahb_hreadyout = hreadyout_q | rst;
  assign ahb_hresp     = hresp_q & ~rst;
  assign ahb_hrdata    = hrdata_q;

endmodule
