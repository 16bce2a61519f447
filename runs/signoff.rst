=====================
Sign-off of the pass
=====================

1. Runs on the aligned lane pins
================================

The log's routed database of run 80 and the reader's of run 81 were run
whole with ``--record`` on a git worktree of commit 06ff51b, one after
the other, and then the top's of run 85 on commit d9d57fc. The top's run
on run 82 before it, on commit 06ff51b, failed drc, which section 10 of
``top_routing.rst`` records, and run 85 mends one of its two rules. The
verdicts are given below.

::

  SIGNOFF PASS cfe_log: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS cfe_reader: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF FAIL cfe_top (not signed off): 27 passed; failed: drc; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The following table gives the main figures of each run.

==============================  ==============  ==============  ==============
Figure                          cfe_log         cfe_reader      cfe_top
==============================  ==============  ==============  ==============
Run of the flow                 80              81              85
Setup, worst corner             +8.9 ps         +7.0 ps         +3.8 ps
Hold, worst corner              +11.0 ps        +2.6 ps         +6.3 ps
Static drop, worst supply       0.39%           0.66%           7.5% (tool)
Power, typical corner           359.7 mW        24.3 mW         464.4 mW
Mutants, all and control draw   90% and 100%    96.7% and 95%   93.3% and 95%
Line and branch coverage        100% and 100%   100% and 100%   100% and 100%
drc windows run                 248 of 1,240    42 of 210       467 of 2,332
Run time                        77 min (-j 7)   13 min (-j 8)   44 min (-j 14)
==============================  ==============  ==============  ==============

The top's power includes its partitions'. Its two open items are faults
of the command, and each is a ``tool:`` row in ``signoff/pending``. The
drop item joins each partition's whole power at one node of the top's
grid, and reads 7.50% on VDD and 7.06% on VSS at the log's. The drc item
fails rule M4.W.3 2,007 times:

::

  fail rule/M4.W.3: 2007 of 'M4 vertical width may not be an even integer multiple of its minimum width'
       at (537.71, 43.03) in cfe_top, (538.02, 43.03) in cfe_top, (540.41, 43.03) in cfe_top and 2004 more
  note: the deck ran on 467 of the die's 2332 windows; --seed draws others

Every marker stands on the M4 landing of one of the log grid's M4 to M5
vias on a supply pin of a kit SRAM. The log's own run takes the SRAMs as
black boxes with their LEF pins and merges the landings into the pins,
while the top's run, where the SRAMs stand only inside the log's GDS,
reads them alone, though the top's configuration names the SRAMs' LEFs.
The own check ``sram-pin-markers`` finds all 2,007 markers strictly
inside an SRAM supply pin, and ``top-ir`` reads 1.07% on VDD and 1.04%
on VSS with the partitions' power drawn over their area
(``checks/README.rst``, sections 2.9 and 2.11). The ``cfe_top:drc`` row
was written after the run, so the run ended in SIGNOFF FAIL. It was not
run again, and no run shows the verdict with that row.

The mutant survivors were the log's 3, 15 and 31, the reader's 17 and 91
(the second in the control draw) and the top's 24, 29 and 96, which the
*Spoonsful-CFE verification plan*, section 7.1, gives. After these runs
``at_head`` gained a pick-order sequence that catches the reader's mutant
91. The reader's mutants item alone, run again with that bench, caught
29 of 30 and 20 of 20, with 17 the only survivor. The log's and the top's
bench, coverage and mutants items were not run again whole with it;
CI runs them at every level. The levels item of
the top passed, since both partitions' own runs passed on the same GDS
files.

2. Runs on one lane a reader
============================

The log's routed database of run 76 and the reader's of run 77 were run
whole with ``--record``, one after the other. The top's of run 79 was run
with every check but drc, which at the top takes most of a run and was
left until the rest passes.

The log ends in SIGNOFF PASS with 27 items passed, setup +4.0 ps at the
slow corner, hold +9.4 ps at the fast corner and 0.36% of static drop.
The run before it, on run 74, failed electrical on the log's scan enable
tree (142 pins over the slew limit, up to 458.4 ps), which run 76
repairs, and passed slack, lvs, parasitics and mutants under pending rows
left from run 50, which were then taken out.

::

  SIGNOFF PASS cfe_log: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS cfe_reader: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The reader ends in SIGNOFF PASS with 27 items passed, setup
+3.4 ps and hold +4.2 ps at the worst corners and 0.51% of static drop.
An earlier run on run 73 had failed electrical on the reader's scan
enable tree (339.7 ps against 320 ps at 11 pins), which the flow could
not see while it held ``scan_en`` at a constant, and run 77 repairs it.
The reader's run read the testbench while it was being extended for the
log's mutant survivors (commit fb5a4f9). Its bench, coverage and mutant
items were run again on the committed bench by CI (section 2 of the
README gives the run).
The top ends in SIGNOFF PARTIAL with 26 items passed and two open:

::

  cfe_top  OPEN  slack   fail setup/func/SS: -0.10952 ns (at least 0), u_reader2/req_pos[14] to u_log/req_pos[44]; 26 of 4682 endpoints miss
  cfe_top  OPEN  levels  fail cfe_log: no run of its own has judged this GDS
  cfe_top  PASS  lvs, electrical, clocks, parasitics, routing, mutants, bench, power
  cfe_top  PASS  ir      (every partition at 0 W: their own runs were not at hand)
  cfe_top  OPEN  ir      fail drop/VDD: 6.5276 % (at most 1.2), 45.7 mV at u_log (526.024, 94.929)   [power,ir,levels run]
  cfe_top  PASS  levels  [power,ir,levels run]
  cfe_top  not run  drc, record

The top's misses are the lane requests and returns between the log and
the readers, whose facing lane pins stand at different heights, so the
top's wires run along the channels. The top's lvs passes now that the
log's GDS has no short. Run with the partitions' own power runs at hand
(``--only power,ir,levels``), the top's drop item read 6.53% on VDD and
6.21% on VSS at u_log's single node, the ``tool:`` row's fault, and its
levels item passed, since the log's own run now passes.

3. Whole runs on runs 50 and 53
===============================

The log's routed database of run 50 and the top's of run 53 were run
whole with ``--record``, one after the other; the reader's run 33 stands
(section 4). The log ended in SIGNOFF OPEN with 19 items passed, every
failure listed: slack, routing, drc, lvs, parasitics, clocks, electrical
and mutants. The top ended in SIGNOFF FAIL with 23 items passed; it
failed routing and lvs only on pending rows under which nothing failed
any more, which were removed, and its open items are slack, ir, drc and
levels.

::

  cfe_log  OPEN  slack   fail output_setup/func/SS: -0.51526 ns, ... to ret_record[465]; 2054 of 4540 endpoints miss
  cfe_log  OPEN  lvs     fail shorts: 743 shorts; fail opens: 1 of 101475 nets open: _008212_
  cfe_log  PASS  ir      (0.33% on VDD, 0.39% on VSS)
  cfe_top  OPEN  slack   fail setup/func/SS: -0.41111 ns, u_log/ret_record[465] to u_reader0/ret_record[465]; 1056 of 7002 endpoints miss
  cfe_top  OPEN  ir      fail drop/VDD: 7.5083 % (at most 1.2), 52.6 mV at u_log (526.024, 94.929)
  cfe_top  PASS  electrical, clocks, parasitics, mutants, bench, power
  cfe_top  FAIL  routing, lvs: nothing fails under the pending rows cfe_top:routing and cfe_top:lvs

The top's hold at sign-off is +3.8 ps. Its drop item stands as a
``tool:`` row: the command's solver joins each partition's whole power
at one node, and the own check ``top-ir`` reads 0.90% and 0.87% with the
power drawn over the partitions (``checks/README.rst``, section 2.9).

4. Whole runs on runs 32, 33 and 41
===================================

The sign-off command was run whole, with ``--record``, on the log's
routed database of run 32 (commit ed4bad7 settings), the reader's of
run 33 (commit cde1dc4), and the top's of run 41 (commit a5f3ee6), one
run at a time, in func and shift at the slow, typical and fast corners.
``runs/signoff.csv`` holds the figures that the command wrote; it is not
edited.

==========  ==========================================================
Level       Result
==========  ==========================================================
cfe_reader  SIGNOFF PASS: 27 items passed; setup +2.6 ps and hold +4.0
            ps at the worst corners, static drop 0.76% and 0.79%
cfe_log     SIGNOFF FAIL: 19 items passed; open (listed) mutants,
            routing, drc, lvs and slack; failed parasitics, clocks and
            electrical, which were not listed when the run started and
            stand in ``signoff/pending`` since
cfe_top     SIGNOFF FAIL: 21 items passed; open (listed) slack,
            routing, drc, lvs and levels; failed ir and electrical,
            listed since (section 4)
==========  ==========================================================

The log's report lines:

::

  OPEN  slack        30 of 36 items passed
    fail output_setup/func/SS: -0.50448 ns, g_slice[3].u_slice.g_lane[0].lane_q[81]$_SDFF_PP0_/QN to ret_record[465]; 2050 of 4540 endpoints miss
    fail setup/func/SS: -0.40787 ns, g_slice[2].u_slice.g_bank[7].u_sram.u_macro/rd_out[32] to g_slice[2].u_slice.g_lane[2].lane_q[32]$_SDFF_PP0_/D; 4549 of 19836 endpoints miss
  OPEN  lvs          5 of 7 items passed
    fail shorts: 735 shorts
    fail opens: 1 of 101475 nets open: _008212_
  OPEN  routing      2 of 39 items passed
  OPEN  drc          3 of 10 items passed
    fail rule/M4.S.2: 1188 of 'Min. horizontal spacing between M4 : 40nm'
    fail rule/V5.S.1-2-3: 933 of 'Min. spacing between V5 : 33nm'
  FAIL  clocks       7 of 10 items passed
    fail port_skew/func/SS/core_clk: 0.077439 ns (at most 0.0347), u_control.ret_valid[3]$_SDFF_PP0_/CLK at 0.4545, mean 0.3771; 5 of 5539 port registers over
  FAIL  electrical   7 of 13 items passed
    fail slew/func/SS: 138 pins over; worst load_slew97168/A 0.5327 ns (at most 0.32)
  FAIL  parasitics   0 of 3 items passed
    fail SS: 1 of 101381 loaded nets have no or partial parasitics (unrouted or open?): _008212_
  OPEN  mutants      1 of 2 items passed
    fail all: 83.333 % (at least 85), 25 of 30 caught
  PASS  ir           2 of 2 items passed    (0.33% on VDD, 0.39% on VSS)
  PASS  gatesim      24 of 24 items passed

Every failure of the log follows from its routing: the returns cross the
record columns on M6 alone (``log_routing.rst``).

5. The top's whole run on run 41
================================

The top's whole run on run 41 (commit a5f3ee6), with ``--record``, ended
in SIGNOFF FAIL: 21 items passed, bench, mutants, clocks, crossings, grid and power among them. Open (listed when the run
started) were slack, routing, drc, lvs and levels; failed were ir and
electrical, listed since, and gatesim and record only on rows under
which nothing failed any more, which were removed. DRC ran for the first
time on the top's merged GDS, on 467 of its 2,332 windows, in about an
hour beside the other items.

::

  OPEN  slack        30 of 36 items passed
    fail setup/func/SS: -0.3948 ns, u_log/ret_record[465] to u_reader0/ret_record[465]; 1207 of 7002 endpoints miss
    fail output_setup/func/SS: -0.085237 ns, u_reader0/rec_data[39] to rec0_data[39]; 160 of 2321 endpoints miss
    fail min_period/func/SS: -0.40863 ns, u_log/clk; 1 of 1 endpoints miss
  FAIL  ir           0 of 2 items passed
    fail drop/VDD: 12.563 % (at most 1.2), 87.9 mV at u_log (526.024, 94.929)
    fail drop/VSS: 10.605 % (at most 1.2), 74.2 mV at u_log (526.024, 94.545)
  FAIL  electrical   11 of 13 items passed
    fail slew/func/SS: 1 pins over; worst rebuffer1850/A 0.3424 ns (at most 0.32)
  OPEN  lvs          6 of 7 items passed
    fail shorts: 211 shorts
    note: traced to their pins, and not checked inside: cfe_log, cfe_reader
  OPEN  drc          3 of 15 items passed
    fail rule/M4.S.2: 743 of 'Min. horizontal spacing between M4 : 40nm'
    fail rule/V5.S.1-2-3: 944 of 'Min. spacing between V5 : 33nm'
    note: the deck ran on 467 of the die's 2,332 windows
  OPEN  levels       1 of 2 items passed
    fail cfe_log: build/signoff/cfe_log/report.json says FAIL
  PASS  clocks       10 of 10 items passed
  PASS  mutants      2 of 2 items passed

The static drop is read at the log's node, which draws the log's own
run's 418 mW through the top's M7 and M8 straps; the top's own cells
read up to 1.53% on VDD and 1.40% on VSS (``ir/VDD.voltage.csv`` of the
run), in the channel beside the log at (207.5, 54.3) um, also over the
top's share of 1.2%. Run 25's top passed this item; the log had no
recorded whole run then, and the power that run gave the log was not
read. The merged GDS now draws the
partitions as their own GDS, and lvs traces them to their pins: its 211
shorts lie in the top's own wiring.

6. Earlier runs
===============

The first pass ran on the routed databases of runs 19, 23 and 25.

4.1 Runs of the first pass
--------------------------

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

4.2 Report lines of the first pass
----------------------------------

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

The reader's recorded figures of that run were replaced in
``runs/signoff.csv`` by those of run 33.

The top's ``lvs`` failure comes from the GDS merge: the partitions' cells
in the merged GDS do not match their LEF abstracts, and the mirrored east
readers are not at their DEF places. The merge was not mended in this
pass.

7. Runs at two lanes
====================

The reader's routed database of run 93 was run whole on commit 0569ea5
and ended in SIGNOFF PASS with 27 items, setup +3.5 ps and hold +3.9 ps
(``reader_signoff.rst`` and the table of runs). The reader's clock-raise
revision was run whole on commit 842035e and failed slack, ir and record
(``eco.rst``, section 3).

The log's database of run 96 was run whole on commit 81edd4c. The run was
stopped after 112 minutes, in its timing audits, so that the top's run
could start within the time at hand. The items it had judged are given
below.

::

  PASS  lock, size, design, structure, bench, coverage, equiv, placement, mutants,
        rtl, gatesim, crossings, grid, power, corners, macros
  FAIL  drc   3 of 10 items passed
        fail rule/M4.S.2: 2465 of 'Min. horizontal spacing between M4 : 40nm' at (240.51, 160.67) ...
        fail rule/V5.S.1-2-3: 1660 of 'Min. spacing between V5 : 33nm' at (245.44, 186.42) ...
  FAIL  lvs   5 of 7 items passed
        fail shorts: 584 shorts: VDD to _000790_ to _002417_ to _002419_, head[10] to head[6], ...
        fail opens: 1 of 107813 nets open: net91264
  electrical (not finished): slew/func/SS: 1036 pins over; worst rebuffer5706/A 2.518 ns (at most 0.32)

Every drc marker, short and slew miss lies on the router's violations of
the unfinished route (``log_floorplan.rst``, section 6). The slack,
parasitics, clocks, ir, routing, sdc and constrained items were not
reached, and their rows in ``signoff/pending`` give run 94's figures.

The top's database of run 97 was then run whole on commit e34c571. After
37 items the command itself was killed by the kernel for want of memory,
at 49 GB resident in its own process on this 47 GB machine, 48 minutes
in, after its drc item (``Out of memory: Killed process 29658
(python3)``). The lvs, levels, goals and record items were not reached.
The items it had judged are given below.

::

  PASS  lock, size, structure, equiv, design, crossings, parasitics, electrical,
        corners, rtl, placement, bench, grid, coverage, clocks, exceptions,
        constrained, gatesim, macros, power, sdc, ir, mutants
  FAIL  slack     setup/func/SS: -0.75864 ns (at least 0), u_log/ret_record[820] to
                  u_reader0/ret_record[820]; 428 of 7003 endpoints miss
                  min_period/func/SS: -0.93183 ns (at least 0), u_log/clk
  FAIL  routing   rules/Short/M6: 3 ... VSS and net39804 at 838.415 89.285 um
  OPEN  drc       3 of 12 items passed: M4.W.3 1,901 (the tool row), and 1,880
                  spacing markers inside the log and in the east channel

The drc item reads OPEN because the ``cfe_top:drc`` row names it, but
only its M4.W.3 markers are the command's fault. Its 1,880 spacing
markers lie at the log's router violations and at x 838.4 um in the
top's east channel, and are misses (``signoff/pending``). The ir item
passed with every partition at 0 W and 9.99 mW in all, because no
partition's own whole run was at hand, which is no pass. At one lane the
top's whole run took 44 minutes and fitted in memory (section 1). The run
was not repeated with fewer jobs for want of time.

8. Runs on the output and supply repair
=======================================

The reader's database of run 99 was run whole on commit fc369e7 and failed
only its drop item::

  FAIL  ir    1 of 2 items passed
        fail drop/VSS: 0.85157 % (at most 0.8), 5.96 mV at sram_clock_buffer_3 (70.794, 93.96)

Run 102, with the reader's M5 straps at 2.7 um, was run whole on commit
e5c9d68 (``signoff run signoff/cfe_reader.toml -j 6 --record``, 44
minutes) and ended in SIGNOFF PASS with 27 items::

  PASS  slack   setup/func/SS: 0.003506 ns, ret_record[793] to g_lane[1].u_lane.in_record_q[281]
                hold/func/SS: 0.005175 ns; min_period/func/SS: 0.537 ns at the map macro's clock
  PASS  ir      drop/VSS: 0.34929 %, 2.45 mV; drop/VDD: 0.30943 %, 2.17 mV
  PASS  bench   15 of 15 items; bench_output_rate_idle_cycles=0, bench_output_skip_worst_cycles=14
  SIGNOFF PASS cfe_reader: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals,
               faults, record

The log's whole run was not repeated on run 100, whose flow figures are
run 96's. Its power item alone (``--only power``) gave 429.3 mW, which the
top's configuration names for the drop item.

The top's database of run 103 was run whole on commit 7fa1f17
(``signoff run signoff/cfe_top.toml -j 4``), with the log's power of
429.3 mW named for the drop item. After 24 items, 75 minutes in, the
command's own process was killed by the kernel for want of memory, at
29.7 GB resident while a CI run of the project shared the machine. The
drc, lvs, mutants, levels, goals and record items were not reached. The
items it had judged are given below::

  PASS  lock, size, structure, design, equiv, placement, crossings, parasitics,
        electrical, corners, grid, clocks, exceptions, rtl, constrained, coverage,
        bench, sdc, power, gatesim, macros
  OPEN  slack    setup/func/SS: -0.75019 ns, u_log/ret_record[820] to u_reader0/ret_record[820];
                 435 of 7003 endpoints miss; min_period/func/SS: -0.93183 ns, u_log/clk
  OPEN  routing  rules/Short/M6: 3 and rules/Short/M7: 2 at x 838.4 to 839.0 um;
                 shorts: VSS to net5135 on M6, net15876 to net4410 on M7
  OPEN  ir       drop/VDD: 5.68 %, 39.8 mV at u_log (526.024, 94.929);
                 drop/VSS: 5.4354 %, 38 mV at u_log (526.024, 94.545)

Each OPEN item is named in ``signoff/pending``. The drop item now reads
the top's grid within M7, fed over its 194 M7 supply pins of each net,
and still joins the log's whole power at one node (the ``tool:`` row);
the own check ``top-ir`` reads 1.00% on VDD and 0.93% on VSS against
1.2% on the same database. The run was not repeated for want of time.


9. The reader's revision at 666.7 ps
====================================

The reader's revision of commit 6f99666 (round 1 on run 102 at a 3 ps
aim, ``eco.rst``, section 5) was run whole on commit 21633c5
(``signoff run signoff/cfe_reader_eco.toml -j 6 --record``, 60 minutes
beside a CI run) and ended in SIGNOFF PASS with 29 items::

  PASS  slack   setup/func/SS: 0.000809 ns, ret_record[506] to g_lane[0].u_lane.in_record_q[506]
                hold/func/FF: 0.004148 ns, ret_record[1014] to g_lane[1].u_lane.in_record_q[502]
                min_period/func/SS: 0.5097 ns at the map macro's clock
  PASS  frozen  6 of 6 items passed
  PASS  ir      drop/VSS: 0.36414 %, 2.55 mV; drop/VDD: 0.32257 %, 2.26 mV
  PASS  goals   1 of 1 items passed (period_ns 0.6667)
  SIGNOFF PASS cfe_reader_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures are in ``runs/signoff.csv``. The setup slack is 0.8 ps at
the slow corner, on a return input, so the revision has almost nothing
in hand. The same database gives the hand-off views of ``make handoff``,
whose functional SDC counts from the same reference register as the
final timing (``same_reference.sh``). An earlier start of the same run,
with the revision's four rows still in ``signoff/pending``, failed its
slack item on the row alone and was stopped.

10. The top's whole run on run 103, again
=========================================

The top's database of run 103 was run whole a second time, alone on the
machine, on commit 1901f81 (``signoff run signoff/cfe_top.toml -j 4
--record``), with the log's power of 429.3 mW named for the drop item.
It judged 28 items in 95 minutes, given below::

  PASS  lock, size, structure, design, equiv, placement, parasitics, electrical,
        corners, crossings, grid, rtl, clocks, exceptions, constrained, sdc,
        macros, coverage, bench, power, gatesim, mutants
  OPEN  slack    30 of 36 items passed: setup/func/SS: -0.75019 ns, u_log/ret_record[820]
                 to u_reader0/ret_record[820], 435 of 7003 endpoints miss; TT -0.58058 ns;
                 FF -0.4767 ns; min_period -0.93183 ns at u_log/clk; hold passes at
                 every corner
  OPEN  routing  rules/Short/M6: 3 and rules/Short/M7: 2 at x 838.4 to 839.0 um;
                 shorts: VSS to net5135 on M6, net15876 to net4410 on M7
  OPEN  ir       drop/VDD: 5.68 %, 39.8 mV at u_log (526.024, 94.929);
                 drop/VSS: 5.4354 %, 38 mV at u_log (526.024, 94.545)

The drop item gives the same figures as the first run, so the ``tool:``
row stands, with the own check ``top-ir`` (1.00% and 0.93%) in its
place. The mutants item passed with the known survivors 26, 104, 108
and 110 (*Spoonsful-CFE verification plan*, section 7).

The drc item then ran for 100 minutes and had finished 271 of its 467
windows, while the command's own process grew to 43 GB resident and
48 GB of swap on a machine of 47 GB. A second swap file, added by hand
to keep the run alive, filled the disk, and the command's process ended
without a verdict. The drc, lvs, levels, goals and record items were not
judged, and the whole run was not repeated for want of time. On run 97
the drc item had finished within 48 minutes, before the command's
process was killed at 49 GB. The figures of run 97 stand for drc
(``cfe_top:drc``). The lvs item was then run on
its own (``--only lvs``), as section 11 gives.

11. Partial runs after the top's second run
===========================================

The top's lvs item was run alone on run 103 (``signoff run
signoff/cfe_top.toml --only lvs``, commit 1901f81's database, 4 jobs).
After 115 minutes it had given no verdict, with the command's own process
at about 40 GB resident and 35 GB of swap, and it was stopped so that
this pass could land. The top's lvs item is therefore not judged on the
two-lane engine.

Beside it, the log's items that its whole run on run 96 had not reached
were run on run 100 (``--only
slack,parasitics,clocks,ir,routing,sdc,constrained,electrical``, commit
4ab614a). Three items were judged in 86 minutes, and the run was stopped
at 100 minutes with clocks, ir, routing, sdc and constrained still
running::

  OPEN  parasitics  SS: 1 of 107704 loaded nets have no or partial parasitics: net91264
  OPEN  electrical  slew/func/SS: 1036 pins over; worst rebuffer5706/A 2.518 ns (at most 0.32)
                    capacitance/func/SS: 1 pins over; worst _089778_/Y 94.99 fF (at most 92.16)
  OPEN  slack       setup/func/SS: -0.93632 ns, g_slice[0].u_slice.g_lane[4].lane_q[10] to
                    g_slice[0].u_slice.g_lane[4].return_q[10]; 3527 of 29740 endpoints miss
                    output_setup/func/SS: -0.86759 ns, return_q[99] of g_slice[2] lane 1 to ret_record[867]
                    hold/func/FF: -0.018564 ns, u_table.bypass_index[1] to a lane register's SI;
                    62 of 29740 endpoints miss

Every miss lies on the log's unfinished route (``log_floorplan.rst``,
section 6). The net without parasitics is the router's one open, and the
hold misses are scan inputs of lane registers, which the log's routed
ECO does not repair while its route leaves violations.


12. The reader on run 109
=========================

The reader of run 109 (commit 0d06ee1, flow of commit cd7522d) was run
whole on commit cd7522d (``signoff run signoff/cfe_reader.toml -j 6
--record``, 41 minutes, beside the top's flow and the own
checks' flat timing) and ended in SIGNOFF PASS with 27 items::

  PASS  slack     setup/func/SS: 0.002935 ns, ret_record[985] to g_lane[1].u_lane.in_record_q[473]
                  output_setup/func/SS: 0.028535 ns, u_output.word_q[18] to rec_data[18]
                  hold/func/FF: 0.005259 ns, ret_record[673] to g_lane[1].u_lane.in_record_q[161]
  PASS  ir        drop 0.33%, 2.30 mV
  PASS  bench     15 of 15 items passed (skip_rate: record 1,812 cycles after the limit)
  PASS  mutants   96.7% of the draw over all modules, 90% of the control draw;
                  survivors 21, 99 and 105 (verification plan, section 7.6)
  SIGNOFF PASS cfe_reader: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures are in ``runs/signoff.csv``. The output arbitration of
commit 0d06ee1 keeps the record outputs 28.5 ps clear at the slow
corner, where run 102 had its worst end. The worst end is now a return
input with 2.9 ps in hand.


13. The top on run 110
======================

The top of run 110 (on the reader's views of run 109) was judged in two
partial runs, beside the reader's revision runs: every item but drc,
lvs and slack (``--only``, -j 4, 36 minutes, started on commit cd7522d,
while the bench list gained ``output_hold``), then slack alone on commit
1f6be8f (4 minutes). drc and lvs were left out, since on the
two-lane top neither finished on this machine's 47 GB (sections 10 and
11). The results are given below::

  PASS  lock, design, size, structure, equiv, placement, crossings, grid, electrical,
        parasitics, corners, rtl, clocks, exceptions, constrained, sdc, power, bench,
        coverage, macros, gatesim, mutants, goals
  OPEN  slack    setup/func/SS: -0.71771 ns, in_reg_data[556] to u_log/upd_valid, 723 of 7003 ends;
                 TT -0.53596 ns, FF -0.4396 ns, u_log/ret_record[867] to u_reader0/ret_record[867];
                 hold/func/FF: -0.004026 ns, cred2_valid to u_reader2/cred_valid, 23 ends
  OPEN  routing  38 of 42 rules fail, every marker in the east channel (x 833 to 839 um)
  OPEN  ir       drop/VDD: 5.68 %, drop/VSS: 5.4354 % at u_log (the tool row)
  FAIL  levels   cfe_log: no run of its own has judged this GDS
  FAIL  record   25 figures not in runs/signoff.csv, which holds run 103's top figures
  SIGNOFF FAIL cfe_top (not signed off)

The mutants item passed at 93.3% and 85%, with a new survivor, 9, in the
round-robin of ``u_reader0.u_output`` (verification plan, section 7.7),
beside the known 26, 104, 108 and 110. The own check ``top-ir`` on run
110 with the power reports of these runs (the log's from its partial run
on run 100) reads 0.71% on VDD and 0.67% on VSS against 1.2%. The hold
miss at the credit inputs is new with run 110's tree, and the flow had
read +0.7 ps there. The top on run 108 (the reader's views of run 107)
had been judged by its slack item alone: setup -729.4 ps, hold met at
every corner (+1.3 ps).


14. The reader's revision on run 109
====================================

The revision of run 109 (rounds 1 and 2 with the slow-corner hold
guard, ``eco.rst``, section 6) was run whole on commit 1f6be8f
(``signoff run signoff/cfe_reader_eco.toml -j 6 --record``, 55 minutes,
beside the top's partial runs) and ended in SIGNOFF PASS with 29 items::

  PASS  slack    setup/func/SS: 0.00126 ns, ret_record[60] to g_lane[0].u_lane.in_record_q[60]
                 output_setup/func/SS: 0.030986 ns, u_output.word_q[2] to rec_data[2]
                 hold/func/SS: 0.002413 ns, ret_key[11] to g_lane[0].u_lane.in_key_q[11]
                 hold/func/FF: 0.005297 ns, ret_record[1020] to g_lane[1].u_lane.in_record_q[508]
  PASS  ir       drop 0.34%
  PASS  mutants  96.7% and 95%; survivors 21 and 99 (verification plan, section 7.6)
  PASS  goals    1 of 1 items passed (period_ns 0.6667)
  SIGNOFF PASS cfe_reader_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures are in ``runs/signoff.csv``. The bench of that run held
``output_hold`` and not yet ``marker_wrap``. A first whole run of the
same rounds without the hold guard, on commit cd7522d, failed its slack
item on one end (hold/func/SS: -0.000341 ns, ret_record[237] to
g_lane[0].u_lane.in_record_q[237]) and was stopped there. The hand-off
views of ``make handoff`` count from the same reference register as the
revision's final timing (``same_reference.sh``). The revision has 1.3 ps
of setup in hand.


15. The top on run 115
======================

The top of run 115, whose log is fed by a clock chain of its own
(``top_routing.rst``, section 11), was judged in one partial run of
every item but drc and lvs on commit d5eb8db (``--only``, -j 6,
``--record``, 23 minutes). The results are given below::

  PASS  lock, size, structure, design, equiv, parasitics, electrical, corners, rtl,
        placement, crossings, clocks, constrained, exceptions, sdc, grid, bench,
        power, coverage, macros, gatesim, mutants, goals
  OPEN  slack    setup/func/SS: -0.84 ns, u_log/ret_record[867] to u_reader0/ret_record[867],
                 596 of 7003 ends; TT -0.6395 ns, FF -0.51595 ns;
                 min_period/func/SS: -0.93183 ns, u_log/clk
  FAIL  routing  pending/*: nothing fails under the pending row cfe_top:routing: remove the row
  OPEN  ir       drop/VDD: 5.68 %, drop/VSS: 5.4354 % at u_log (the tool row)
  OPEN  levels   cfe_log: no run of its own has judged this GDS
                 cfe_reader: no run of its own has judged this GDS
  FAIL  record   pending/*: nothing fails under the pending row cfe_top:record: remove the row
  SIGNOFF FAIL cfe_top (not signed off): 23 passed; failed: routing, record; open: ir, slack, levels;
               not applicable: frozen, antenna, rebuilt, faults; not run: drc, lvs

Hold is met at every corner, by 4.2 ps at the fast corner on a credit
input (``cred1_sub[3]`` into ``u_reader1``) and by 28.9 ps at the slow
one, where run 110 missed by 4.0 ps on 23 credit inputs. The router's
rules and the trace of every net pass, and the two pending rows that
the routing and record items named were removed. The run's figures are
in ``runs/signoff.csv``. The bench item ran ``output_hold`` and
``marker_wrap`` for the first time in the sign-off command, and the
mutants item caught mutant 9 with ``marker_wrap`` and read 96.7% and
85% (*Spoonsful-CFE verification plan*, section 7.7).

A first partial run on run 111 stopped in its netlist items: the feed's
first buffer and its net shared one name (``u_log_clock_feed_0``),
which the netlist reader refused, and two chip inputs had lost their
port buffers once the hold buffers no longer stood in for them. Both
were mended in commit aeff162.

The reader's GDS had been merged again on this checkout, because the
merge script's file was newer than the GDS, and its bytes differed from
those that the reader's whole run judged in the library's date alone.
That is why the levels item found no run of the reader's own. The GDS
is now written without dates (commit 5bfae1b), and the reader was run
whole again on it (section 16).


16. The reader again, on its GDS written without dates
======================================================

The reader of run 109, with its GDS merged again without the writer's
dates (commit 5bfae1b), was run whole on commit 5bfae1b (``signoff run
signoff/cfe_reader.toml -j 6 --record``, 42 minutes, beside the top's
hand-off views) and ended in SIGNOFF PASS with 27 items::

  PASS  slack     setup/func/SS: 0.002935 ns, hold/func/FF: 0.005259 ns
  PASS  ir        drop 0.33%, 2.30 mV
  PASS  bench     15 of 15 items passed, output_hold and marker_wrap among them
  PASS  mutants   96.7% of the draw over all modules, 95% of the control draw;
                  survivors 21 and 99 (verification plan, section 7.6)
  SIGNOFF PASS cfe_reader: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Slack, drop and every bench figure are those of section 12, and mutant
105 is now caught by ``output_hold``. The top's levels item, run alone
afterwards on commit 5bfae1b, passes for the reader and stays open for
the log, whose GDS of run 100 has no run of its own that judged it.


17. The top's drc, lvs and drop items on this machine
=====================================================

The top's drc and lvs items read its GDS with both partitions merged in,
about 290,000 cells flat, and neither finished within this machine's
47 GB (sections 10 and 11). The machine now has no swap. Both items are
``tool:`` rows in ``signoff/pending``, and two own checks stand in for
them on run 115 (``checks/README.rst``, sections 2.13 and 2.14, commits
ede073d, d6945ad and e29a453).

``top-connectivity`` traces every wire and via of the top cell to the
LEF pins of every instance and port, placed as ``final.def`` gives them.
It passed in about 3.5 minutes at 3.1 GB::

  top connectivity: PASS, 0 opens, 0 shorts, 0 in obstructions, 0 unfound; 26,647 nets of two pins or more in 26,647 pieces, 0 floating

``top-drc`` runs the flow's KLayout deck over the whole die. With every
layer of the GDS, the deck spent over 20 minutes and 19 GB on the first
fin rule and had reached only the 64th of its statements after 40
minutes, so it was stopped. On the wiring layers alone, M1 to M7 and V1
to V6 in one run, each M1 rule took about 15 minutes, since M1 holds the
inside of every standard cell, and M2 and M3 about 35 minutes each, on
one or two cores. The check therefore runs the deck on M1, V1 and M2
over the top's own cells, with the partitions taken out, and on M2 to
M7 over the whole die in seven strips with 4 um of overlap, all side by
side (commits d6945ad and e29a453). The kit's SRAMs are drawn as their
LEF pins and obstructions. A first set of strips with the pins alone
read 536 M4.S.2 marker edges in each reader, where each signal pin stands
24 nm from a supply stripe of its own macro, and was stopped.

On run 115 the seven strips finished in 16 to 65 minutes at up to 2.4 GB
each. The run over the top's own cells had not finished after 80
minutes, still at the V1 enclosure rules, when this pass ended, so the
check gave no verdict (``signoff/pending``, ``cfe_top:drc``). The strips'
reports, judged by the check's own script, give the following lines::

  top drc: 63178 markers on M1 to M4 inside the SRAMs' outlines, the black boxes' own
  top drc: 23378 markers in 5 stock rules
  top drc: top        M6.S.4                     32  first at (299.173,57.472;299.173,57.488)
  top drc: cfe_log    M5.S.2                   4578  first at (271.728,130.357;271.752,130.357)
  top drc: cfe_log    M6.S.2                   1580  first at (280.693,136.576;280.693,136.608)
  top drc: cfe_log    V5.S.1-2-3               5165  first at (273.024,130.72;273.048,130.752)
  top drc: FAIL, 32 markers outside the stock rules at the top and in the readers, 11951 in the log's own cells

No marker outside the stock rules lies in a reader. The 32 markers at
the top are M6 tip-to-tip spacings, every one within 0.2 um of an M6
marker in the log's own cells, so they lie at the log's router
violations. Why the deck reports them in the top cell was not traced.
The log's own markers are its router's violations (``cfe_log_route_drc``).
The same rule on M4 (M4.S.3 and M4.S.4) is among the reader's stock
rules, and M6.S.3 and M6.S.4 are not, so they are judged.

The drop item was run again on run 115 with signoff 1.6d (``--only
power,ir``, commit 3a2f550) and read what runs 103 and 110 read::

  OPEN  ir  drop/VDD: 5.68 % (at most 1.2), 39.8 mV at u_log (526.024, 94.929)
            drop/VSS: 5.4354 % (at most 1.2), 38 mV at u_log (526.024, 94.545)

The command still joins the log's whole power at one node in the middle
of its supply pins, and the own check ``top-ir`` reads 0.69% on VDD and
0.65% on VSS against 1.2% on the same layout.

18. The top's drc stand-in with its cells in strips
===================================================

The run of ``top-drc`` over the top's own cells (M1, V1 and M2, with the
partitions taken out) now runs in the same seven strips as the wiring
layers, and the fourteen deck runs go eight at a time. On run 115 the
strips over the cells took 57 to 94 minutes each and the strips over the
wiring 15 to 48 minutes, at up to 3.0 GB each, about 2 hours 10 minutes
in all. In each strip over the cells the four enclosure steps of
V1.M1.EN.1 took about 13 minutes each, as they had over the whole die
for much longer.

The report of one strip over the cells then held markers of the deck's
one output with a blank name (M1.S.2), whose rule the judging script
takes from the description, and the script stopped on the way it read
that description. It was mended and run again on the same fourteen
reports, and it gives the following lines::

  top drc: 14 reports, 10501 markers outside their strip's share left to its neighbour
  top drc: 63178 markers on M1 to M4 inside the SRAMs' outlines, the black boxes' own
  top drc: 23405 markers in 6 stock rules
  top drc: top        M6.S.4                     32  first at (299.173,57.472;299.173,57.488)
  top drc: FAIL, 32 markers outside the stock rules at the top and in the readers, 11951 in the log's own cells

The top's own cells on M1, V1 and M2 add 27 markers, all in stock
rules (M1.S.2 among them), and nothing outside them. The check's verdict
on run 115 is FAIL on the same 32 M6 tip-to-tip markers at the log's
router violations as section 17 gives, and no marker outside the stock
rules lies at the top's own cells or in a reader.

19. A clean rebuild and the log's first whole run to its end
=============================================================

``make`` runs every stage of a level at the thread count that
``tools/tools.mk`` pins for it (log 8, reader 4, top 8), and lays the top
out against the partitions' views of their routed databases
(``VIEW_STAGE``, ``README.rst``, section 2). On a clean clone of commit
a6f7224 with an empty build folder, ``make -j2 flow eco`` took 27 minutes
on this machine's 15 cores (21:29 to 21:56 UTC) and gave the flow
figures of runs 100, 109 and 115 and of the reader's two ECO rounds::

  cfe_log     placement -336.65 ps (TNS -46,731); global route 3,753 edges short;
              63,695 router violations, 145 wiring faults; final -931.83 ps, hold -23.37 ps
  cfe_reader  placement -19.38 ps (TNS -2,300); 0 router violations; final +4.17 ps, hold +5.43 ps
  eco         reader round 2 +2.19 ps, hold +3.56 ps; 3.65% of the instances touched
  cfe_top     placement -572.57 ps (TNS -26,593); 3,408 hold buffers at the tree stage;
              0 router violations; final -852.65 ps (TNS -103,232), hold +1.16 ps

``make -j2 signoff`` was then started on commit e3eb517 over that build,
found every stage up to date, and ran the log's whole sign-off run. It
is the first whole run of the two-lane log that reached its end, in 3
hours 23 minutes (``-j 6``)::

  PASS  lock, design, size, structure, equiv, coverage, bench, rtl, grid, placement,
        gatesim, crossings, mutants, corners, power, exceptions, constrained, sdc, macros
  OPEN  lvs          584 shorts and 1 open of 107,813 nets
  OPEN  drc          6,407 markers in 7 rules, M4.S.2 2,465, V5.S.1-2-3 1,660, M5.S.2 1,504
  OPEN  parasitics   net91264 at every corner
  OPEN  electrical   slew/func/SS: 1,036 pins over, worst rebuffer5706/A 2.518 ns
  OPEN  slack        setup/func/SS: -0.93632 ns, 3,527 of 29,740 ends;
                     output_setup/func/SS: -0.86759 ns; hold/func/FF: -0.018564 ns, 62 ends
  OPEN  clocks       port_skew/func/SS: 0.18714 ns (at most 0.0347), 280 of 5,549 over
  FAIL  ir           drop/VDD: 0.82871 % (at most 0.8), 5.8 mV at load_slew49060 (235.332, 182.25)
  FAIL  routing      1 open (net91264), 19,824 shorts, 56,507 rule markers on M2 to M6, V2 to V5
  FAIL  record       18 of 38 items fail: runs/signoff.csv holds the one-lane log's figures
  SIGNOFF FAIL cfe_log (not signed off): 19 passed; failed: routing, ir, record;
               open: drc, lvs, parasitics, slack, clocks, electrical

The drc, lvs, parasitics, electrical and slack items give the figures of
runs 96 and 100 (sections 7 and 11). The clocks, ir, routing, sdc,
constrained and exceptions items had not been reached on the two-lane
log before. The routing, ir and record items fail, and
``signoff/pending`` now lists them (``cfe_log:routing``, ``cfe_log:ir``,
``cfe_log:record``) with these figures. The drop on VDD lies at the
header's east end, where the route is most crowded. The record item
compares the run with figures of the one-lane log, and the run was not
made with ``--record``.

The reader's whole run (``signoff run signoff/cfe_reader.toml -j 6``) was
first run on the clean clone itself, from 21:47 to 22:19 UTC, before the
make target reached it, and ended in SIGNOFF PASS with 27 items, setup
+2.935 ps and hold +5.259 ps, record 65 of 65, the figures of section
16. Its lock item read N/A there, since the clone stands where no locked
copy is found. The make target then ran it again (01:44 to 02:28 UTC),
with the same figures and SIGNOFF PASS with 28 items, its lock item
passing, and went on to the reader's revision.

The own check ``top-drc`` was run on the rebuilt top beside the log's
run (``make top-drc``, with the reader's run of 21:47 copied aside as
its list of stock rules, since the make target would empty that folder
when it ran the reader again). Its fourteen deck runs took 1 hour 34
minutes and gave the verdict of section 18 again: FAIL, on the 32 M6.S.4
markers at the top level at the log's violations, 11,951 in the log's
own cells, 23,405 in 6 stock rules, and none in a reader. Run alone on
the clean build it had first stopped at once, since no earlier check had
made ``build/checks``; each check now makes its result's folder.

The top's run was started beside the make target, with its own output
folder and the items that the target runs (``signoff run
signoff/cfe_top.toml -j 6 --only`` every item but drc and lvs, commit
3d04463, 23 minutes). It gives the figures of section 15, with record
66 of 66::

  PASS  lock, size, structure, design, placement, rtl, equiv, crossings, parasitics,
        electrical, corners, clocks, exceptions, constrained, sdc, routing, grid, macros,
        bench, power, coverage, gatesim, mutants, goals, record
  OPEN  slack    setup/func/SS: -0.84 ns, u_log/ret_record[867] to u_reader0/ret_record[867],
                 596 of 7,003 ends; TT -0.6395 ns, FF -0.51595 ns;
                 min_period/func/SS: -0.93183 ns at u_log/clk; hold met at every corner
  OPEN  ir       drop/VDD: 5.68 %, drop/VSS: 5.4354 % at u_log (the tool row)
  OPEN  levels   cfe_log and cfe_reader: no run of its own has judged this GDS
  SIGNOFF PARTIAL cfe_top (not signed off): 25 passed; open: ir, slack, levels;
                  not applicable: frozen, antenna, rebuilt, faults; not run: drc, lvs

When its levels item ran, the make target's own run of the reader had
emptied the reader's run folder and not yet finished, so the item found
no run of the reader's there. The log's whole run above ends in SIGNOFF FAIL, and the levels item
finds no passing run of the log's own on its GDS (``cfe_top:levels``).

The make target's run of the reader's revision (02:28 to 03:08 UTC)
passed 29 items and failed record alone: ``bench_cycles_marker_wrap``,
a figure of the bench run added after the revision's figures were
recorded, was not in ``runs/signoff.csv``. The bench item alone was then
run with ``--record`` (``signoff run signoff/cfe_reader_eco.toml -j 4
--only bench --record``, 3 minutes, 15 of 15 items), which added that
one figure, 5014, and changed no other row. The revision's whole run was
not repeated after it. When this pass ended, the make target was in the
top's run, and its own-checks phase had not started.
