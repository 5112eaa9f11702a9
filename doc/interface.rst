Oilfish-SCE interface specification
===================================

Oilfish-SCE runs a host-scheduled program of already-decoded bundles over
BabyBear arithmetic. The host loads the program and the challenges over
AHB-Lite, streams table tiles, subtables and lookup operands in on
``s_axis_*``, and takes folded entries and round-polynomial values out on
``m_axis_*``. This document gives what is seen at the ports and in the
registers, with every number that a testbench needs.

Arithmetic
----------

Every value held by the engine is a BabyBear element, p = 15 * 2^27 + 1 =
2013265921, in Montgomery form with R = 2^32. A value x is held as
x * R mod p, always canonical in [0, p), in the low 31 bits of a 32-bit slot.
The multiply-add of held values a, b and c gives

    mac(a, b, c) = (a * b * R^-1 + c) mod p

which is the Montgomery form of the product plus c. The reduction is the
Montgomery reduction of "A High-Speed ASIC Implementation of the RSA
Cryptosystem" (section 3.1.2.2). The unit reduces T = a * b + c * 2^32, which
is the same result because c * 2^32 * R^-1 = c. By the output-bound analysis
there, with a, b, c < p the reduced value (T + m * p) / 2^32 is below 3p, so two
conditional subtractions of p give [0, p). With p' = -p^-1 mod 2^32 =
0x77FFFFFF, the quotient m = (T * p') mod 2^32 needs no multiplier, because
p' = 15 * 2^27 - 1.

Add and subtract give (a + b) mod p and (a - b) mod p, canonical.

The engine does not reduce what LOADs, GATHERs and CHALLENGE writes bring in,
so values that the units compute with must be canonical.

Extension elements (challenges, bound-table entries) are in the degree-4
extension with x^4 = 11. An extension entry is four coefficients e0 to e3,
each one held value; on the streams it is one 128-bit beat with e_k in bits
[32k+30 : 32k] and bit 32k+31 zero.

A fold pair (lo, hi) gives lo + r * (hi - lo) in the extension, where r is
the round's challenge. The program computes it; the engine has no extension
multiplier. The eight challenge registers are meant to hold r0 to r3 and
11 * r0 to 11 * r3, so that each product term of a coefficient is one
multiply-add.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 1.125 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``fab_clk``
     - in
     - 1
     -
     - AHB-Lite clock, 400 MHz, asynchronous to core_clk
   * - ``fab_rst_n``
     - in
     - 1
     - async
     - AHB-side reset, active low
   * - ``s_axis_tdata``
     - in
     - 128
     - core_clk
     - Stream-in data
   * - ``s_axis_tvalid``
     - in
     - 1
     - core_clk
     - Stream-in valid
   * - ``s_axis_tready``
     - out
     - 1
     - core_clk
     - Stream-in ready, driven from a flop
   * - ``s_axis_tlast``
     - in
     - 1
     - core_clk
     - Last beat of a packet
   * - ``s_axis_tdest``
     - in
     - 2
     - core_clk
     - Destination of the beat (see Stream in)
   * - ``m_axis_tdata``
     - out
     - 128
     - core_clk
     - Stream-out data
   * - ``m_axis_tvalid``
     - out
     - 1
     - core_clk
     - Stream-out valid
   * - ``m_axis_tready``
     - in
     - 1
     - core_clk
     - Stream-out ready, sampled by a flop only
   * - ``m_axis_tlast``
     - out
     - 1
     - core_clk
     - Last beat of an out packet
   * - ``m_axis_tdest``
     - out
     - 2
     - core_clk
     - 0 folded entries, 1 round-polynomial values
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``,
       ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``,
       ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - fab_clk
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
     - out
     -
     - fab_clk
     - AHB-Lite slave outputs
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - Test mode, 0 in functional mode
   * - ``scan_in[7:0]``
     - in
     - 8
     -
     - Scan chain inputs (chain 0 is the fab_clk chain)
   * - ``scan_out[7:0]``
     - out
     - 8
     -
     - Scan chain outputs, low in the RTL until the chains are stitched

Register file
-------------

The register file holds ``NUM_REGS`` entries of 31 bits (20 in this
build). Entries have no reset. An entry number is six bits wide in the
bundle. Entry numbers from ``NUM_REGS`` to 63 are reserved: a write to one is
dropped and a read of one gives zero, through the bypass too.

Read ports, in bundle order:

.. list-table::
   :header-rows: 1

   * - Read ports
     - Unit
     - Operands
   * - 0, 1, 2
     - mac0
     - a, b, c
   * - 3, 4, 5
     - mac1
     - a, b, c
   * - 6, 7, 8
     - mac2
     - a, b, c
   * - 9, 10
     - addsub0
     - a, b
   * - 11, 12
     - addsub1
     - a, b
   * - 13, 14
     - store
     - a (low slot), b (high slot)

Write ports, numbered by priority (the highest number wins):

.. list-table::
   :header-rows: 1

   * - Write port
     - Source
   * - 0, 1, 2
     - mac0, mac1, mac2
   * - 3, 4
     - addsub0, addsub1
   * - 5, 6, 7, 8
     - memory unit writes w0 to w3

Timing of results
-----------------

A bundle is *issued* in the cycle in which it reads the register file. With
issue in cycle t, its results are seen as follows, and never earlier:

.. list-table::
   :header-rows: 1

   * - Operation
     - First bundle that sees the result
     - Written into the entry
   * - multiply-add
     - issued in t + 8
     - at the end of cycle t + 8
   * - add or subtract
     - issued in t + 4
     - at the end of cycle t + 4
   * - LOAD or GATHER (entries and the lane register)
     - issued in t + 5
     - at the end of cycle t + 5
   * - STORE
     - the word is written into the out-bank at the end of t + 1
     -

A bundle issued in t + 8 receives the multiply-add's result through the
bypass; a bundle issued in t + 7 or earlier reads the entry's old value. This
lets the program reuse an entry within a latency.

When several results are written to one entry in the same cycle, the one
from the highest-numbered write port is written, and it is also the value
that the bypass gives in that cycle. This holds for two writes of one LOAD
or GATHER that name the same entry (w1 beats w0, and so on).

Stalls freeze the whole compute side for whole cycles, so they never change
these distances: the latencies count issued cycles, not clock cycles.

Bundle format
-------------

A bundle is 256 bits, stored as 64 bundles in the bundle SRAM. Its 32-bit
word j is bits [32j+31 : 32j], and it is written over AHB word by word (see
Bundle window). Reserved bits must be written as zero and are ignored.

Every slot has a valid bit (or an op code) and a two-bit stage number.
Outside the kernel the stage number is ignored.

.. list-table:: Multiply-add slot k (k = 0, 1, 2), base 32k
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - base+0
     - valid
     - issue mac k
   * - base+2:1
     - stage
     - kernel stage 0 to 3
   * - base+8:3
     - a
     - bit 5 clear: entry a[4:0]. Bit 5 set: challenge register a[2:0]
   * - base+14:9
     - b
     - entry
   * - base+20:15
     - c
     - bit 5 clear: entry c[4:0]. Bit 5 set: zero
   * - base+26:21
     - dst
     - destination entry
   * - base+31:27
     -
     - reserved

.. list-table:: Add/subtract slot k (k = 0, 1), base 96 + 32k
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - base+0
     - valid
     - issue addsub k
   * - base+2:1
     - stage
     - kernel stage
   * - base+3
     - sub
     - 0: a + b, 1: a - b
   * - base+9:4
     - a
     - entry
   * - base+15:10
     - b
     - entry
   * - base+21:16
     - dst
     - destination entry
   * - base+31:22
     -
     - reserved

.. list-table:: Memory slot, base 160
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - base+1:0
     - op
     - 0 none, 1 LOAD, 2 GATHER, 3 none
   * - base+3:2
     - stage
     - kernel stage
   * - base+4, base+10:5
     - w0_en, w0_dst
     - write w0 (port 5)
   * - base+11, base+17:12
     - w1_en, w1_dst
     - write w1 (port 6)
   * - base+18, base+24:19
     - w2_en, w2_dst
     - write w2 (port 7), GATHER only
   * - base+25, base+31:26
     - w3_en, w3_dst
     - write w3 (port 8), GATHER only
   * - base+32
     - half
     - GATHER half h
   * - base+33
     - lane
     - GATHER operand: 0 lane bits [31:0], 1 lane bits [63:32]
   * - base+63:34
     -
     - reserved

.. list-table:: Store slot, base 224
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - base+0
     - valid
     - issue a STORE
   * - base+2:1
     - stage
     - kernel stage
   * - base+8:3
     - a
     - entry for the word's low slot, bits [30:0]
   * - base+14:9
     - b
     - entry for the word's high slot, bits [62:32]
   * - base+15
     - last
     - close the out-bank tile after this word
   * - base+31:16
     -
     - reserved

Memory operations
-----------------

**LOAD** takes the next 64-bit word of the current in-bank tile. The whole
word goes into the 64-bit lane register. If w0_en is set, word bits [30:0]
are written to w0_dst; if w1_en is set, bits [62:32] go to w1_dst. w2 and w3
are not written by a LOAD. LOADs read an in-bank tile in order, word 0 first.
An in-bank tile that is partly read when a program ends stays current, and
the next program's LOADs continue it. The lane register has no reset.

**GATHER** looks up one half of an operand. The operand x is lane bits [31:0]
(lane 0) or [63:32] (lane 1), with chunks c0 = x[7:0], c1 = x[15:8],
c2 = x[23:16] and c3 = x[31:24]. GATHER half h writes

.. list-table::
   :header-rows: 1

   * - Write
     - Value
   * - w0
     - table h at c_h (subtable 0 word c_h, slot h)
   * - w1
     - table 2+h at c_(2+h) (subtable 1 word c_(2+h), slot h)
   * - w2
     - read count h at c_h (read-count 0 word c_h, slot h)
   * - w3
     - read count 2+h at c_(2+h) (read-count 1 word c_(2+h), slot h)

Slot 0 of a word is bits [30:0], slot 1 bits [62:32]. Each write happens
only if its enable is set. The lane register is read in the GATHER's issue
cycle, so a GATHER sees a LOAD's lane word when issued 5 or more cycles after
it.

**STORE** writes entry a into bits [30:0] and entry b into bits [62:32] of
the next word of the current out-bank tile (bits 31 and 63 are zero).

Sequencer and programs
----------------------

A program is the bundles 0 to PEND of the bundle SRAM, split by the PROGRAM
register into a prologue (bundles 0 to KSTART-1, empty if KSTART is 0), a
kernel (KSTART to KEND) and an epilogue (KEND+1 to PEND, empty if KEND equals
PEND). The kernel is issued P = N + S - 1 times, where N is LOOP.COUNT and S
is PROGRAM.STAGES + 1. In kernel pass p (0 to P-1) a slot of stage s is
issued only when s <= p <= N - 1 + s. Slots outside the kernel are always
issued. A STORE's last bit is honoured outside the kernel always, and inside
the kernel only in the final pass of its stage, p = N - 1 + s. With N = 0 no
kernel slot is issued.

Bundles are issued one per cycle, in order, unless the compute side is
frozen. The program needs KSTART <= KEND <= PEND. A START with any other
setting sets STATUS.ERROR with ERRCODE 2, runs nothing and leaves the tiles and
the streams as they were.

The program ends when bundle PEND has issued and all its operations have
completed (8 issued cycles later). STATUS.RUNNING then falls and STATUS.DONE
is set. An abort or an error stop does not set DONE. An out-bank tile that is
still open when a program ends stays open, and the next program's STOREs
continue it.

A program that issues no bundle at all (KSTART = 0, KEND = PEND, N = 0 and
STAGES = 0) runs for exactly 8 core cycles. Cycle 0 is the core cycle in which
the core sees the START, or, for a program that waits for its tables, the cycle
in which it first sees SUB_LOADED and CNT_LOADED both set. The first bundle
of a program issues in cycle 3. The core takes a
STATUS read in one core cycle and returns every field as it stood in that
cycle. A read taken in cycles 1 to 8 shows RUNNING set and DONE clear, and a
read taken in cycle 9 or later shows DONE set and RUNNING clear. A read taken
in cycle 0 or earlier shows RUNNING clear, and for a program that waits it
shows WAITING set and DONE clear. A STATUS read that follows the START write
on the bus is taken after cycle 9 and shows DONE, so the 8 cycles can only be
seen in a program that leaves a wait for its tables.

Stalls
------

The compute side (sequencer, decode, register file, units, memory unit,
store, and the SRAMs they own) is frozen for whole cycles when

- a LOAD reaches issue while its in-bank tile is not yet closed, or
- a STORE reaches issue while its out-bank tile has not yet been drained.

A frozen bundle has not issued. It issues in the first cycle after its tile
becomes ready, and an abort drops it. The STORE word of the bundle before it
is written at the end of that first issued cycle. The program continues as if
no cycle had passed. A failing LOAD stops the program even when its bundle's
STORE would freeze it. STATUS.STALLED reads 1 while the compute side is
frozen, and only then. The streams and the host interface are never frozen.

Stream in
---------

Beats are taken when ``s_axis_tvalid`` and ``s_axis_tready`` are both high.
``s_axis_tready`` is low while the core is in reset. Every beat of a packet
has the same tdest.

.. list-table::
   :header-rows: 1

   * - tdest
     - Content
     - Destination
   * - 0
     - table entries (one extension entry a beat) or lookup operands (four
       32-bit operands a beat, operand 4i+k in bits [32k+31:32k])
     - in-banks
   * - 1
     - subtables: beat k carries entry k of tables 0 to 3 in its 32-bit
       slots 0 to 3
     - subtable 0 word k gets {table 1, table 0}, subtable 1 word k gets
       {table 3, table 2}
   * - 2
     - read counts, same layout as subtables
     - read-count 0 and read-count 1
   * - 3
     - reserved
     - the beat is taken and dropped

**In-banks.** Two in-bank SRAMs of 256 words take tiles alternately, bank 0
first after reset. A beat is written as two 64-bit words, bits [63:0] first.
A tile closes when it holds 256 words (128 beats) or when a beat with
``s_axis_tlast`` is written, and it keeps its word count. The next beat after
a close goes to the other bank, once that bank is empty. While the bank for
the next beat is not yet empty, up to two more beats are taken and held in
order. A core reset drops every held beat, and an abort or an error stop
the held tdest 0 beats, complete packets among them, so that none of them
reaches a bank. Tiles are read by LOADs in the same order.

When the last word of a closed tile has been loaded and its data captured,
the bank is emptied and returns to the stream. If that tile was short (fewer
than 256 words), the program's next LOAD is an error: it sets STATUS.ERROR
with ERRCODE 1 and stops the program as an abort does. The next program start
begins at the next tile.

**Subtables and read counts.** A packet on tdest 1 or 2 writes words 0, 1,
2, and so on, of its pair of SRAMs, one beat a cycle, wrapping after 255.
Its ``s_axis_tlast`` beat sets STATUS.SUB_LOADED (tdest 1) or
STATUS.CNT_LOADED (tdest 2), and the next packet starts at word 0 again.
These beats are taken only while no program is running. A beat on tdest 1
or 2 offered during a run waits, and holds up the stream behind it, until the
program ends. A program that waits for its tables reads no tile, so the
tdest 0 input ahead of the subtable and read-count packets that it waits for
must fit in the in-banks (two tiles, counting those already there). More
stops the stream until the program is aborted.

**Discard.** Input is discarded (taken and dropped) up to and including the
next ``s_axis_tlast`` beat when a packet was open at the pins (a beat without
tlast was the last one taken) and then either the core is reset alone, or a
program is aborted or stops on an error. A core and fab reset together clear
the open-packet state, so nothing is discarded after them.

Stream out
----------

Two out-bank SRAMs of 256 words take tiles alternately, bank 0 first after
reset. STOREs write words 0, 1, 2, and so on. A tile closes when its 256th
word is written or when a STORE whose last bit is honoured writes its word.
A closed tile is drained as beats of two words (word 2j in bits [63:0], word
2j+1 in bits [127:64]). A tile with an odd word count ends with a beat whose
bits [127:64] are zero. ``m_axis_tdest`` is PROGRAM.OUT_DEST of the program
that wrote the tile's first word. ``m_axis_tlast`` is set on the final beat
of a tile closed by an honoured last bit, and only there. This includes a
STORE that writes the 256th word with its last bit honoured. Once its final beat
has been taken, the bank is empty and can be written again.

``m_axis_tvalid`` is low while the core is in reset. A core reset drops any
partly sent tile without tlast.

AHB-Lite host interface
-----------------------

The slave takes 32-bit accesses only. A transfer (``ahb_hsel``,
``ahb_hready`` and ``ahb_htrans[1]`` high) with ``ahb_hsize`` other than 2 or
with ``ahb_haddr[1:0]`` non-zero gets an ERROR response. ``ahb_hburst`` and
``ahb_hprot`` are ignored. IDLE and BUSY transfers get a zero-wait OKAY.
Every transfer has at least one wait state. An ERROR response is two cycles,
as AHB-Lite gives it.

Registers from 0x010 up are in the core clock domain. Each access to them
crosses by a four-phase request and acknowledge with the address and data
held. At 400 MHz and 1.125 GHz a read has four wait states, a bundle-window
read four or five, and a write five. These figures hold when the crossing is
idle. An access that directly follows another core-range access has six or
seven wait states, and a bundle-window read six to eight. Each of these is one
fewer when the earlier access got an ERROR response from the core (see Writes
during a run), whose second cycle gives the crossing a cycle more to return to
idle. The crossing is idle when an address phase is sampled at the fourth
rising edge of fab_clk or later after the rising edge that ended the last
core-range access. ID and FAB_STATUS have one wait state. While the core is in
reset, or until FAB_STATUS.CORE_READY reads 1, every access from 0x010 up, to
a register or not, gets an ERROR response.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x05CE0100
   * - 0x004
     - FAB_STATUS
     - RO
     - [0] CORE_READY, the core is out of reset
   * - 0x010
     - CONTROL
     - WO, reads 0
     - [0] START, [1] ABORT. Bits written as 1 act once.
   * - 0x014
     - STATUS
     - RO
     - [0] RUNNING, [1] STALLED, [2] ERROR, [3] DONE, [4] SUB_LOADED,
       [5] CNT_LOADED, [6] WAITING, [7] ABORTED, [9:8] ERRCODE
   * - 0x018
     - PROGRAM
     - RW
     - [5:0] KSTART, [13:8] KEND, [21:16] PEND, [25:24] STAGES (S - 1),
       [28] NEEDS_TABLES, [29] OUT_DEST
   * - 0x01C
     - LOOP
     - RW
     - [15:0] COUNT (N)
   * - 0x020 + 4k
     - CHALLENGE k (k = 0 to 7)
     - RW
     - [30:0] value, in Montgomery form
   * - 0x040
     - TABLES
     - WO, reads 0
     - [0] clear SUB_LOADED, [1] clear CNT_LOADED
   * - 0x044
     - TILES
     - RO
     - [1:0] in-bank 0 and 1 closed, [3:2] out-bank 0 and 1 closed,
       [4] in-bank read by the next LOAD, [5] in-bank filled next,
       [6] discard active
   * - 0x800 + 32i + 4j
     - BUNDLE i, word j
     - RW
     - see Bundle window

Other addresses read as zero and ignore writes, with an OKAY response.
Writes to RO registers are ignored with an OKAY response.

**Start.** Writing CONTROL.START while no program is running clears DONE,
ERROR, ERRCODE and ABORTED and starts the program. If PROGRAM.NEEDS_TABLES is
set, the program first waits, with STATUS.WAITING set and RUNNING clear, until
both SUB_LOADED and CNT_LOADED are set. If both are already set it starts at
once without raising WAITING. START during a run or a wait is ignored.

**Abort.** Writing CONTROL.ABORT during a run or a wait stops issue at once
and cancels every operation in flight, so that none of them writes an entry or
the out-bank. Both in-banks are emptied, the open out-bank tile (written but
not closed) is dropped, closed out-bank tiles still drain, and an open input
packet is discarded through its ``s_axis_tlast``. STATUS.ABORTED is set. An
error stop does the same with STATUS.ERROR set instead. Afterwards the next
in-bank tile is filled into in-bank 0 and the next LOAD reads it there, and
the out-bank tiles keep their order. The next STORE writes word 0 of the bank
that the dropped tile was in, or of the bank after the last closed tile if
none was open. ABORT is ignored while no program runs or waits, also when
written together with START, which then starts the program. Exactly, the stop
is taken at the end of the cycle in which the core sees the abort (or in which
decode finds the failing LOAD). In the next cycle nothing issues and the
results that land in that cycle are still written, and every operation whose
result or out-bank word would land later is dropped. An abort of a frozen
program releases the freeze first, so the cycle after the abort is an issued
cycle as above.

**Writes during a run.** A write to PROGRAM, LOOP, a CHALLENGE register or
the bundle window, and a read of the bundle window, while a program runs or
waits get an ERROR response and change nothing. The core decides this, so
it is exact.

**Bundle window.** Writes to words 0 to 6 of any bundle go to a staging
register. A write to word 7 of bundle i writes bundle i as the staged words 0
to 6 and the written word 7. A read of word j of bundle i returns that word
from the bundle SRAM. The staging register has no reset.

Resets
------

Both reset pins may change at any time. Each is sampled by a two-flop
synchroniser in its own domain, so the domain enters and leaves reset on the
second rising edge of its clock after the pin changes. In ``test_mode`` the
synchronisers are bypassed, so a domain is in reset exactly while its pin is
low. Both clocks must run while either reset is
asserted.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - Reset
     - Minimum low time
   * - ``core_rst_n``
     - 32 core_clk cycles and 16 fab_clk cycles, whichever is longer
   * - ``fab_rst_n``
     - 16 fab_clk cycles and 32 core_clk cycles, whichever is longer

These cover a full four-phase round trip of the host crossing (two
synchronisers each way plus the access).

**Core reset alone.** The core domain is cleared: the program stops, STATUS
and PROGRAM, LOOP and the challenge registers read zero, both in-banks and
both out-banks are emptied, and SUB_LOADED and CNT_LOADED are cleared. The
register file and the SRAM contents are not cleared, and from the core_clk
edge at which the core enters reset no entry is written. ``s_axis_tready`` and
``m_axis_tvalid`` are low from the second core_clk edge of the reset until it
ends. An AHB access to a core register that is waiting when the reset starts,
or that comes while the core is in reset, gets an ERROR response; a bundle
write among them may or may not have been written. After the reset, input is
discarded through ``s_axis_tlast`` if a packet was open.

**Fab reset alone.** The AHB slave and the fab half of the crossing are
cleared, and the core goes on. A core register access in flight is either
done once or not at all. After its reset the fab side starts a new request
only once it sees the acknowledge low. During the reset and its two
synchroniser cycles, ``ahb_hreadyout`` is high and transfers are ignored with
an OKAY response. The AHB master must start no transfer whose address phase
is sampled before the third rising edge of fab_clk after ``fab_rst_n`` rises.
Releasing its reset two fab_clk cycles after ``fab_rst_n`` is enough.

**Both resets.** Everything above, and the open-packet state is cleared.
