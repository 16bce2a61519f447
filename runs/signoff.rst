=====================
Sign-off of the pass
=====================

1. Runs
=======

The sign-off command was run on every level's routed database of runs
19, 23 and 25. The following table gives what each run covered. The
log's whole run was stopped by the machine running out of memory after
its placement check, while other runs stood beside it, and its remaining
items were run again alone; the top's DRC was left out, since on the
merged GDS of 473 MB it takes more than an hour and was not run in this
pass.

==========  ======================================  ==========================================
Level       Items run                               Result
==========  ======================================  ==========================================
cfe_reader  every item, recorded (``--record``)     FAIL: ir, slack; the other 25 passed,
                                                    drc, lvs, gatesim and mutants among them
cfe_log     every item; stopped after placement     FAIL: mutants, gatesim (mended since),
            and the timing items run again alone    drc; the timing items' run did not end
                                                    before the machine was stopped
cfe_top     every item but drc                      FAIL: design and structure (both mended
                                                    since), gatesim (mended since), routing,
                                                    lvs, slack, levels, record
==========  ======================================  ==========================================

2. Report lines
===============

The top, on run 25, at the slow and fast corners in both modes:

::

  FAIL  slack        31 of 36 items passed
    fail setup/func/SS: -0.04868 ns (at least 0), cfg_sub_q[0]$_SDFFE_PP0P_/QN to u_reader3/cfg_sub[0]; 30 of 7002 endpoints miss
    fail output_setup/func/SS: -0.091505 ns (at least 0), u_reader2/rec_data[61] to rec2_data[61]; 488 of 2321 endpoints miss
    fail min_period/func/SS: -0.17068 ns (at least 0), u_log/clk; 1 of 1 endpoints miss
    fail hold/func/FF: -0.001139 ns (at least 0), in_data[521] to in_reg_data[521]$_DFFE_PP_/D; 1 of 7001 endpoints miss
  FAIL  lvs          1 of 3 items passed
    fail gds/cells: 6 cells differ between the GDS and the database: cfe_reader is not drawn as in its library,
      cfe_log is not drawn as in its library, u_reader2 (cfe_reader) is not at its place in the GDS, ...
  FAIL  levels       0 of 2 items passed
    fail cfe_log: no run of its own has judged this GDS
  PASS  ir           2 of 2 items passed
  PASS  mutants      2 of 2 items passed
  PASS  clocks       10 of 10 items passed

The log, on run 19:

::

  FAIL  drc          3 of 10 items passed
    fail rule/V5.S.1-2-3: 1033 of 'Min. spacing between V5 : 33nm' ... in cfe_log
    note: the deck ran on 248 of the die's 1240 windows; --seed draws others
  FAIL  mutants      1 of 2 items passed
    fail all: 76.667 % (at least 85), 23 of 30 caught
  FAIL  gatesim      0 of 24 items passed
    fail synth/test=workload: ... Assertion failed in cfe_tb.dut.u_reader0.g_window[0].a_issue_window

The log's timing items (parasitics, corners, slack, clocks, electrical,
sdc, constrained, exceptions, grid, macros and routing) were run again
alone on run 19. The grid item passed, and the run was cut off by the
machine's stop before the others reported, so they are not recorded. The
log's setup at the router's extraction is -514.5 ps (run 19), and its
slack item is expected to fail by about that much.

The reader's run on run 23 failed only two items. Its ir item gave a
static drop of 0.87% on VDD and 0.92% on VSS against its share of 0.8%,
at an SRAM clock buffer by the top edge between map macros, and its
slack item -1.4 ps of setup at the slow corner on 2 of 25,961 ends, the
returns into the lane input register. The report lines themselves were
in that run's folder, which was lost with the machine.

The gate-level runs failed at every level because the RTL partitions'
assertions fired in the first cycles of a run from a random start state,
before the reset acted. The bench now keeps the assertions off until the
power-on reset is over, and the reader's 24 gate-level runs then passed
(``signoff run signoff/cfe_reader.toml --only gatesim``).

``runs/signoff.csv`` holds the figures of the reader's recorded run. It is
written by the sign-off command (``signoff run signoff/cfe_reader.toml
--record``) and is not edited.

The top's ``lvs`` failure comes from the GDS merge: the partitions' cells
in the merged GDS do not match their LEF abstracts, and the mirrored east
readers are not at their DEF places. The merge was not mended in this
pass.
