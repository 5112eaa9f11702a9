// Register file of NUM_REGS 31-bit entries with 15 read and 9 write ports.
// Decode delivers every select one cycle early, and we register them here with
// one flop per read port and term, so a read in R is a plain AND-OR tree over
// the entries, the bypass from every write port and, for MAC port a, the
// challenges. Each entry is clocked through its own gate, opened by a
// registered write enable, and takes the winning port's data.
module sce_regfile
  import sce_pkg::*;
#(
  parameter int NUM_REGS = 24
) (
  input  logic                                       clk,
  input  logic                                       gclk,
  input  logic                                       rst,
  input  logic                                       scan_en,
  input  logic                                       run_en,
  input  logic                                       stopping,

  input  logic [NUM_REGS-1:0]                        write_enable_next,
  input  logic [NUM_REGS*NUM_WRITE_PORTS-1:0]        write_select_next,
  input  logic [NUM_READ_PORTS*NUM_REGS-1:0]         read_select_next,
  input  logic [NUM_READ_PORTS*NUM_WRITE_PORTS-1:0]  bypass_select_next,
  input  logic [NUM_MACS*NUM_CHALLENGES-1:0]         challenge_select_next,

  input  logic [NUM_WRITE_PORTS*DATA_WIDTH-1:0]      write_data,
  input  logic [NUM_CHALLENGES*DATA_WIDTH-1:0]       challenges,
  output logic [NUM_READ_PORTS*DATA_WIDTH-1:0]       read_data
);

  // registered selects
  logic [NUM_REGS-1:0]                        write_enable;
  logic [NUM_REGS*NUM_WRITE_PORTS-1:0]        write_select;
  logic [NUM_READ_PORTS*NUM_REGS-1:0]         read_select;
  logic [NUM_READ_PORTS*NUM_WRITE_PORTS-1:0]  bypass_select;
  logic [NUM_MACS*NUM_CHALLENGES-1:0]         challenge_select;

  // Write enables open the entry clock gates, so they are reset and held
  // while frozen. The other selects only matter behind them or behind an
  // issued operation and need neither. A stop clears the write enables, and
  // with them every write that would land after the stop cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable <= '0;
    end else if (run_en) begin
      if (stopping) begin
        write_enable <= '0;
      end else begin
        write_enable <= write_enable_next;
      end
    end
  end

  always_ff @(posedge gclk) begin
    write_select <= write_select_next;
    read_select <= read_select_next;
    bypass_select <= bypass_select_next;
    challenge_select <= challenge_select_next;
  end

  // entries
  logic [NUM_REGS-1:0][DATA_WIDTH-1:0] entry;

  for (genvar e = 0; e < NUM_REGS; e++) begin : g_entry
    logic                  entry_clk;
    logic [DATA_WIDTH-1:0] value;
    logic [DATA_WIDTH-1:0] next_value;

    sce_clock_gate u_gate (
      .clk    (clk),
      .enable (run_en && write_enable[e]),
      .scan_en(scan_en),
      .gclk   (entry_clk)
    );

    always_comb begin
      next_value = '0;
      for (int p = 0; p < NUM_WRITE_PORTS; p++) begin
        next_value = next_value | ({DATA_WIDTH{write_select[e*NUM_WRITE_PORTS + p]}} & write_data[p*DATA_WIDTH +: DATA_WIDTH]);
      end
    end

    always_ff @(posedge entry_clk) begin
      value <= next_value;
    end

    assign entry[e] = value;
  end

  // read trees
  for (genvar rp = 0; rp < NUM_READ_PORTS; rp++) begin : g_read
    localparam bit IS_MAC_A = (rp < RP_ADDSUB0_A) && (rp % 3 == 0);

    logic [DATA_WIDTH-1:0] value;
    logic [DATA_WIDTH-1:0] challenge_value;

    always_comb begin
      value = '0;
      for (int e = 0; e < NUM_REGS; e++) begin
        value = value | ({DATA_WIDTH{read_select[rp*NUM_REGS + e]}} & entry[e]);
      end
      for (int p = 0; p < NUM_WRITE_PORTS; p++) begin
        value = value | ({DATA_WIDTH{bypass_select[rp*NUM_WRITE_PORTS + p]}} & write_data[p*DATA_WIDTH +: DATA_WIDTH]);
      end
    end

    if (IS_MAC_A) begin : g_challenge
      always_comb begin
        challenge_value = '0;
        for (int k = 0; k < NUM_CHALLENGES; k++) begin
          challenge_value = challenge_value | ({DATA_WIDTH{challenge_select[(rp/3)*NUM_CHALLENGES + k]}} & challenges[k*DATA_WIDTH +: DATA_WIDTH]);
        end
      end
    end else begin : g_no_challenge
      assign challenge_value = '0;
    end

    assign read_data[rp*DATA_WIDTH +: DATA_WIDTH] = value | challenge_value;
  end

endmodule
