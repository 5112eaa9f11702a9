Bench run 1: AHB wait states of core-range accesses
===================================================

Commit ``a0277b1`` adds to the testbench a check of the wait states of every
core-range AHB access against the specification's figures (AHB-Lite host
interface), and a back-to-back sequence in ``test=gather``. The RTL is that of
release 1.3. All runs below are signoff's bench check
(``signoff run signoff/oilfish_sce.toml --only bench``) or ``make test``, on
Verilator, at the nominal clocks.

What is judged
--------------

- With the crossing idle (address phase sampled at the fourth fab_clk edge or
  later after the last core-range access ended): a read 4 wait states, a
  bundle-window read 4 or 5, a write 5.
- With the address phase directly after the last core-range access: 6 or 7,
  a bundle-window read 6 to 8; 5 or 6 and 5 to 7 when that access got an
  ERROR response from the core.
- OKAY responses only, at least eight fab_clk cycles after a reset pin's
  change and with no reset during the access. Accesses with one or two idle
  cycles before them are counted and not judged.

Design at ``a0277b1`` (``make test``: lock, design, bench, coverage and
mutants pass; the mutants check caught 50 of 50 drawn mutants):

.. list-table::
   :header-rows: 1

   * - Run
     - Idle, judged
     - Following, judged
     - Not judged
   * - test=workload
     - 2
     - 0
     - 546
   * - test=fold_small
     - 6
     - 0
     - 1,707
   * - test=gather,seed=7
     - 25
     - 11
     - 716
   * - test=collide,seed=5
     - 8
     - 0
     - 1,180
   * - test=errors,seed=6
     - 220
     - 0
     - 4,747
   * - test=backpressure,seed=8
     - 310
     - 0
     - 1,411
   * - test=reset_core,seed=1
     - 158
     - 0
     - 2,156
   * - test=reset_fab,seed=2
     - 411
     - 0
     - 815
   * - test=reset_both,seed=3
     - 47
     - 0
     - 1,677
   * - test=reset_crossing,seed=4
     - 265
     - 0
     - 3,253
   * - test=regfile,seed=9
     - 12
     - 0
     - 2,688

Gate-level: ``signoff run signoff/oilfish_sce.toml --only gatesim`` after
``make synth`` at ``c516b36`` (same RTL and bench as ``a0277b1``): all 11 runs
pass on the synthesized netlist. The final netlist was not judged, since no
layout was built at these commits, so the check reports an error for it.

``.ci/run`` on a fresh clone at ``c516b36``, empty HOME and bare environment:
passed in 7 min 56 s.

Seen to fail
------------

- The fault with ``hreadyout_q <= 1'b1`` removed from the OKAY completion of
  a core access (``rtl/sce_host_fab.sv``, the acknowledge branch of the WAIT
  state), in a scratch copy: all 11 runs fail, each first at the STATUS read
  near 126 ns, for example ``AHB read of 014 with the crossing idle: 5 wait
  states, 4 to 4 expected``; in ``test=gather`` also writes with 6 wait
  states against 5. Before ``a0277b1`` every run passed with this fault.
- The back-to-back sequence's own checks, in a scratch copy with the expected
  STATUS.WAITING inverted and the expected count of judged accesses one
  lower: ``test=gather`` fails with both messages (``1 back-to-back accesses
  during a wait got the wrong response or data`` and ``back-to-back accesses
  during a wait: 1 judged as following accesses, against the number
  expected``).
- The check's first version expected 6 or 7 after any core-range access. On
  the design it failed once in ``test=reset_fab,seed=2``: a read of 0x028
  with 5 wait states, directly after a CHALLENGE write that got ERROR from the
  core during a run. That ERROR's second cycle gives the crossing one cycle
  more to return to idle, so the following access has one wait state fewer.
  The specification's paragraph now states this case, and the check judges
  it; in ``test=gather`` two reads after an ERROR are judged with it.

Not covered
-----------

- Only ``test=gather`` judges accesses that directly follow another; the
  other runs' register polls have one idle cycle before each access, and are
  not judged.
- The check runs only at 400 MHz and 1.125 GHz, the clocks the figures are
  given for.
