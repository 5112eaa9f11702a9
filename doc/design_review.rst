Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below has the case that failed, the
fix that is now in the plan and the specification, and the test or run that
covers it. Runs are named as the testbench names them (``test=...``) and
cases by their folder under ``tests/cases/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A plain prologue, kernel and epilogue for the fold needs about 80
       bundles against 64, and 2,048 outputs in kernels of three left a
       remainder that loaded past the stream.
     - serious
     - Each slot carries a stage number, and a stage-s slot issues only in
       kernel passes s to N-1+s. The fold kernel is 11 bundles for two
       entries.
     - Schedule generator report (bundles, cycles, live entries at 20, 24
       and 32 entries); ``test=workload`` prints ``fold_cycles``.
   * - R2
     - A tile that is not full never closed: round-polynomial values, a
       64-entry fold and a lookup batch of 1,000 operands each deadlocked.
     - serious
     - ``s_axis_tlast`` closes an in-tile and keeps its length, a STORE with
       an honoured last bit closes an out-tile and sets ``m_axis_tlast``, a
       LOAD past a short tile's end stops the program with an error.
     - ``test=fold_small`` (fold_64, roundpoly), ``test=gather``
       (gather_odd), ``test=errors`` (overlong).
   * - R3
     - SRAM read data was lost when a freeze or a bank hand-over let the
       stream write the SRAM before the compute side captured its output.
     - serious
     - Compute-owned SRAMs are clocked only on their own accesses and frozen
       with the compute side. An in-bank returns to the stream only after its
       last LOAD's data is captured. Table beats are taken only while no
       program runs.
     - ``test=backpressure`` (back-pressure started in every cycle of a LOAD
       and a GATHER, table beats offered during a run).
   * - R4
     - A fab reset cleared the held address and data while the core was
       still sampling them, so a wrong register was written.
     - serious
     - Held address, data and read-data registers have no reset. The fab
       side raises a request after its reset only once the acknowledge is
       low. Each reset's minimum length covers a full round trip.
     - ``test=reset_crossing`` (each reset in each cycle of an AHB write and
       read to a core register).
   * - R5
     - Two results landing on one entry in one cycle gave the OR of both
       through the AND-OR trees.
     - serious
     - The highest-numbered write port wins, applied in decode when the
       one-hot selects are built.
     - ``test=collide`` (collide case, entry and bypass) and
       ``test=regfile`` (all nine write ports on every entry in one cycle,
       read back through every read port).
   * - R6
     - The kit's fakeram_256x64 model ORs each write into the old word, so a
       refilled bank read back wrong data.
     - serious
     - The project has its own models of both macros, named in the signoff
       configuration.
     - Every bench run on the RTL and on netlists refills banks.
   * - R7
     - IR drop would have been signed off at one favourable bump alignment.
     - serious
     - The drop is judged at the worst alignment of the 50 um bump grid, with
       each bump as points on the straps under its pad, and M8 and M9 sized
       for it.
     - Signoff ``ir`` with the sources that ``scripts/bump_sources.tcl``
       writes for the worst alignment (5 VDD and 6 VSS bumps); not run yet.
   * - R8
     - The locked cell ceiling of 100,000 was read as the planned size.
     - none
     - Not changed. The planned size stays about 50,000 and ``NUM_REGS`` is
       set against it. The ceiling allows for synthesis settings.
     - The size report of each synthesis in ``runs/``.
   * - R9
     - A freeze register in a gated domain is never clocked again once set.
     - minor
     - The freeze register is on the ungated core clock and releases from the
       held operation's tile state.
     - ``test=backpressure``.
   * - R10
     - After a core reset mid-tile, beat 41 of a tile was taken as word 0.
     - minor
     - Beats are discarded through the next ``s_axis_tlast`` when a packet
       was open.
     - ``test=reset_core``.
   * - R11
     - A bundle or challenge write during a run had no defined outcome.
     - minor
     - Such writes get an ERROR response, decided in the core domain.
     - ``test=errors``.
   * - R12
     - Crossing paths had no bound.
     - minor
     - ``set_max_delay`` of one core_clk period (0.889 ns) on every
       crossing, with the hold check removed.
     - Signoff ``timing`` (exceptions and constrained items).
   * - R13
     - The keep-out and the out-banks left too little of the east edge for
       stream-out pins on M4.
     - minor
     - Stream-out pins are on M6, which passes over the macros.
     - The floorplan check (pin sides and layers).
   * - R14
     - The register-file estimate was low (about 16,000 AND terms).
     - minor
     - The register file is synthesised alone first and ``NUM_REGS`` is set
       after the first synthesis.
     - The first synthesis's size report in ``runs/``.
   * - R15
     - Two utilization bases read 48% and about 60% for one floorplan.
     - minor
     - The plan's basis is standard-cell area over the core less macros and
       keep-out, and the floorplan check uses it.
     - The floorplan check.

Second review
-------------

A second reading of the plan found five more cases. Each is settled in the
specification and the reference model.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - A kernel-only loop could not close its final out tile once: with the
       last bit set every pass closed a tile, and without it the tile never
       left.
     - serious
     - A kernel STORE's last bit is honoured only in the final pass of its
       stage, N-1+s.
     - ``test=fold_small`` (fold_64: one tlast), ``test=workload`` (tlast on
       the final beat).
   * - S2
     - A core reset between packets discarded the whole next packet.
     - serious
     - An open-packet bit at the pins, cleared only by both resets together,
       decides whether anything is discarded.
     - ``test=reset_core`` (reset between packets loses nothing),
       ``test=reset_both``.
   * - S3
     - A START before the subtable load had finished refused the rest of the
       tables and deadlocked the stream.
     - serious
     - SUB_LOADED and CNT_LOADED flags, set by the packets' tlast and cleared
       by the host. A program with NEEDS_TABLES waits for both.
     - ``test=gather`` (gather_odd starts before the tables have arrived).
   * - S4
     - After an abort, the next program consumed the old program's data.
     - serious
     - Abort and error stop cancel operations in flight, empty the in-banks
       and the open out tile, drop the tdest 0 beats held ahead of the
       in-banks, and discard the rest of a packet open at the pins.
     - ``test=errors`` (abort, then a new program; an abort and an error
       stop with beats of an open packet, or a whole packet, held ahead of
       the banks; a stop swept against a packet's beats).
   * - S5
     - The LOAD after a short tile's last word had two conflicting outcomes.
     - minor
     - The bank returns after the last word, a further LOAD in the same
       program is an error, and the next program starts at the next tile.
     - ``test=errors`` (overlong, then the next program).
