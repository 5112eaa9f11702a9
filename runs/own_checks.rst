Own checks on broken inputs
===========================

The project's own sign-off checks are the ones that ``make signoff-own``
runs: the floorplan and scan check, the SLVT share and clock-tree check, the
register-file report, the scan shift simulation and the four-state check. We
ran each of them once on a good database and then on copies with one fault
each, to see that every check fails, exits non-zero and names the broken
item. ``scripts/own_checks_selftest.sh`` repeats this on any database after
the clock tree stage. It copies the database to ``build/selftest/``, makes the
faulty databases there with ``scripts/selftest/break_db.tcl``, and makes the
four-state fault by applying ``tests/own_checks/stream_out_tlast_reset.patch``
to a copy of the RTL. The project's own RTL, tests and build stay untouched.

A case counts as detected only when the check exits non-zero, prints its
closing verdict line, and prints a failing line for the expected item that
contains the expected name. The same item must pass on the good database. A
crash or a time-out gives no verdict line, so it fails the selftest, and so
does a missing tool. We confirmed this with an ``openroad`` that crashed on
the pin case after printing its failing line, and with a ``PATH`` without
OpenROAD and Yosys.

Run own_checks_1
----------------

The good database was ``4_1_cts.odb`` of the clock-tree stage at commit
``c8c7423``, with ``check_targets.tcl`` and ``regfile_report.tcl`` as
committed with this record. They hold ``scan_en`` at 0 by case analysis,
because the flow leaves it free, and the clock check no longer judges skew at
port registers, which signoff judges itself. The run was on 2026-12-26 and took 6 min 35 s on
four threads. On the good database every check passed except the register-file
report, which failed its read slack:

.. code-block:: text

   PASS slvt_share               16.4% SLVT (9123 of 55680 standard cells), limit 35%
   PASS insertion_delay_core_clk 5822 registers, latency min 319.5 max 462.0 mean 350.8 ps, skew 142.5 ps
   PASS bounding_box       (35.37, 5.67) to (122.80, 78.03) um, 87.4 x 72.4 um, 27.7% of the core (22871 um2), limit 30%
        to unit inputs     -3.0 ps, u_compute/u_mac2/result[19]$_DFF_P_/QN to u_compute/u_store/st_wr_data[19]$_DFF_P_/D
   FAIL read_slack         worst read slack -3.0 ps
   SCAN PASS: 8 chains
   XCHECK PASS: no control output unknown in 400 fab_clk cycles after both resets

The read-slack failure is a timing miss of this database on a bypass path
from a multiply-add result to the store data, which the report covers by
design, and it is left to the timing work. Every case below was detected.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Item that fails
     - Result
   * - check_floorplan
     - a standard cell (``u_host_core/hold12322``) moved into the middle of the keep-out
     - ``keepout_cells``, naming the cell
     - detected
   * - check_floorplan
     - ``u_bundle_ram`` moved east on the SRAM grid until its corner is 3 um inside the keep-out
     - ``srams`` (u_bundle_ram in the keep-out), and ``keepout_cells`` with it
     - detected
   * - check_floorplan
     - keep-out blockage on M5 removed
     - ``keepout_blockage`` (no routing blockage on M5)
     - detected
   * - check_floorplan
     - ``s_axis_tvalid`` moved from the west edge to the east edge on M4
     - ``pins`` (s_axis_tvalid on the east edge, M4)
     - detected
   * - check_floorplan
     - one register-file flop (``bypass_select[0]``) moved to the west edge, halfway up the core
     - ``regfile_region`` (bounding box 38.5% of the core)
     - detected
   * - check_floorplan
     - SI of the 400th flop of chain 3 (``u_memunit/write_data[74]``) left unconnected
     - ``scan_chains`` (chain 3 open)
     - detected
   * - check_targets
     - LVT cells swapped to their SLVT twins in database order until 40% of the cells are SLVT
     - ``slvt_share`` (40.0% SLVT)
     - detected
   * - check_targets
     - core_clk port cut from its root buffer
     - ``insertion_delay`` (no clock tree on core_clk after the clock tree stage)
     - detected
   * - regfile_report
     - the register-file flop moved as above
     - ``bounding_box`` (121.7 x 72.4 um, 38.5% of the core)
     - detected
   * - scan_shift
     - the open chain 3 as above
     - chain trace (chain 3 open after 399 flops)
     - detected
   * - scan_shift
     - SE of the 400th flop of chain 5 (``u_host_core/hb_wdata[74]``) driven by a tie-low cell, so the chain traces whole but that flop never shifts
     - shift of chain 5 (walking one not seen as one pulse, 453 of 863 random bits wrong)
     - detected
   * - xcheck
     - the reset of ``out_last`` removed from a copy of the stream-out RTL
     - ``m_axis_tlast`` unknown after both resets (1,954 samples)
     - detected

Run own_checks_2
----------------

On the final database of route_1 the floorplan check stopped at
``keepout_wires``, because a routed net's ``dbWire`` bounding box is not
readable from Tcl in this OpenROAD build. The check now walks each signal
wire's paths with the wire decoder and tests every segment against the
keep-out. On the final database it passed (0 wires inside, 22 s). With the
keep-out moved by hand to a 25 x 25 um box in the middle of the core, it
failed with 5,336 wires inside, as it should. This case is a one-off run and
is not in the selftest script.

The selftest script ran again on the final database of route_1 at commit
``2cf10fd`` and detected 12 of 12 cases.

Not exercised by the selftest: the ``outline``, ``utilization``,
``keepout_wires`` and ``routing_layers`` items of the floorplan check, and the read slack of the
register-file report, which already fails on this database and so has no
passing baseline to break.

Run own_checks_3
----------------

The selftest gained four cases: ``mac_far`` (every mac1 cell drawn to a fifth
of its distance from the core corner farthest from the fence) and
``mac_split`` (mac0's operand flops mirrored across the fence) for the
register-file report's adjacency items, ``clock_gate_load`` (eight BUFx12
inputs in a far corner added to the gated clock of register-file entry 0)
for the clock-group items, and ``view_arc`` (the SS model's
``m_axis_tvalid`` clock-to-output scaled by 0.9) for the views comparison.
The register-file fault now moves its flop to the core edge farther from the
fence, because the smaller fence left the old move within 30% of the core.

On the final database of route_1 (before the new placement), with the
register-file report as then written, every new case was detected: mac1's gap
rose to 38.3 um, 93 of 93 operand flops of mac0 stood across the register
file, entry 0's group reached 452.0 to 456.5 ps against a 450 ps limit, and
the scaled arc differed from flat timing by 78.5 ps against 8 ps.

On the final database of route_3 (``SELFTEST_WORK=build/selftest_final
scripts/own_checks_selftest.sh``, commit ``62c7e1b``) 14 of 16 cases were
detected. ``mac_far`` and ``mac_split`` were not, because their items already
fail on that database (mac1 25.8 um and mac2 41.9 um from the register file,
and 2 of mac0's operand flops west of it), so there is no passing baseline to
break. The selftest counts that as a miss, and it stays one.

The same selftest on the final database of route_4 (``SELFTEST_WORK=
build/selftest_route4 scripts/own_checks_selftest.sh``, commit ``2199f45``)
detected 14 of 16 cases, with the same two adjacency cases missed for the
same reason: mac1 and mac2 already fail their gap on the good database.

On release 1.0's final database (``make selftest-own
SELFTEST_DB=<the release clone's build>/oilfish_sce/results/6_final.odb``,
commit ``6d06787``) the selftest again detected 14 of 16 cases and ended in
FAIL, missing ``mac_far`` and ``mac_split`` for the same reason.

On release 1.1's final database (``make selftest-own SELFTEST_DB=<the
release clone's build>/oilfish_sce/results/6_final.odb``, with the scripts
of commit ``bfa294d``, 987 s) the selftest detected 14 of 16 cases and
ended in FAIL, missing ``mac_far`` and ``mac_split`` for the same reason as
before: the adjacency items already fail on the good database. The clock
targets now pass on the good database as a whole (release 1.0's failed on
two groups), so ``clock_gate_load`` broke a fully passing baseline, and was
detected.

On release 1.2's final database (``make selftest-own`` in the release
clone, with the scripts of commit ``4dbea14``, 679 s) the selftest
detected 15 of 16 cases and ended in FAIL. ``mac_far`` and ``mac_split``
were detected, since the register file's adjacency now passes on the good
database. ``view_arc`` was not: the views comparison already fails on the
good input, on the same ``m_axis_tvalid`` figure at SS (8.0 ps against
8 ps), so there is no passing baseline to break. It stays a miss.

Run own_checks_4
----------------

The views check gained the abstract's check against the keep-out
(``scripts/check_abstract.tcl``), and the selftest a case for it:
``abstract_keepout`` copies the views and adds an M1 obstruction of
5 x 5 um inside the keep-out to the abstract. The abstract check fails on
that copy with ``ABSTRACT FAIL: OBS shape on M1 overlaps the keep-out``,
and the views check with it. We also ran the abstract check on three
hand-made abstracts: one whose second OBS rectangle ran over the keep-out,
one without OVERLAP shapes and one with a POLYGON in a pin; each failed,
naming the shape, the missing OVERLAP or the unread line.

On release 1.3's final database (``make selftest-own SELFTEST_DB=<the
release clone's build>/oilfish_sce/results/6_final.odb``, with the scripts
of commit ``ed1043f``, about 26 minutes beside the release's own runs) the
selftest detected 17 of 17 cases and passed. ``view_arc`` was detected
again, because the views comparison passes on the good input (largest
difference 1.3 ps), and ``abstract_keepout`` was detected.
