==================================
Spoonsful-CFE verification plan
==================================

1 Testbench
===========

The top-level testbench ``cfe_tb`` instantiates ``cfe_top`` as ``dut`` and
checks it at its ports only, against the rules of the interface
specification. It is written from that document and from the reference
model in ``model/cfe_model_pkg.sv``, not from the RTL. Scan is held off
(``scan_en`` and ``scan_in`` at 0).

Every action happens at the falling edge of ``clk``. The bench first
samples the outputs of the cycle, then drives credit returns and the update
input for the next rising edge. Cycle k is the cycle after rising edge k,
so a word is transferred in cycle k when ``in_valid`` and ``in_ready`` are
both high in it, and a record is output in cycle k when ``recN_valid`` is
high in it. Within one cycle the model takes records first, then credit
returns, then the transfer, which matches the specification's rule that a
return or a packet acts from a later cycle.

The bench has the following parts.

=====================  ======================================================
Part                   Function
=====================  ======================================================
Input driver           Queue of words, each with a number of idle cycles
                       before it. A presented word is held until taken.
                       Unused fields of every word are random.
Egress model           One per reader. Each record schedules a credit
                       return after a per-subscriber delay plus jitter,
                       one return a cycle per reader. A subscriber's returns
                       can be held and released at a given cycle. Returns
                       that match no record can be injected.
Reset sequencer        Drives ``rst_n`` low for a given number of cycles,
                       tracks edges E and R, drops egress state and queued
                       input once reset has acted.
Reference model        Update log, subscriber state and the record checks
                       of section 2.
Bench checks           Input handshake and rate, reset timing, throughput
                       windows, starvation, and the per-run checks of
                       section 3.
Watchdog               Fails a run that passes 12,000 cycles, with a
                       backstop in simulated time.
=====================  ======================================================

Stimulus comes from the bench's own xorshift generator seeded by
``+seed=N`` (default 1), so a run repeats whatever state the simulator
gives to ``$urandom``. ``+trace`` prints every record. The clock period is
taken from ``+period_ns`` (0.694 ns in functional runs).

2 Reference model
=================

The model keeps every book update since reset by its number n, with its
key, seq, record, transfer cycle and the next update of the same key.
Update n sits at position n mod 32,768. A record's position is resolved to
the latest update below the number transferred before the record's cycle.

For each of the 64 subscribers it keeps what is visible at the ports: the
enable and disable cycles, the interest-map rows with the cycles of their
packets, the credit limits with their cycles, the outstanding count, the
last delivered position, the first position owed after an enable or a
marker, and a lower bound on the cursor for the lap rule.

The checks of the model are given in the following table. Where the
specification leaves a window, the model accepts every outcome inside it.

=====================  ======================================================
Check                  Rule applied to a record or marker in cycle c
=====================  ======================================================
record format          Bit 575 is 0. Type is 0 (book) or 1 (marker).
enable                 The subscriber has been enabled since reset.
disable window         Disabled subscribers output nothing after the
                       disable's cycle plus 6.
credit                 Outstanding (records and markers output, less returns
                       presented before c, never below 0) is below the
                       highest limit that can apply in c. A limit applies
                       from its cycle plus 6, and either value may apply
                       before that.
data integrity         Key, seq and record equal those of the update at the
                       record's position.
order                  Positions of one subscriber increase strictly. After
                       a marker they are at or above its position.
session start          After an enable, positions are at or above the number
                       of updates transferred up to 9 cycles before it.
interest map           The key is selected by the row in force 16 cycles
                       earlier or by a row written since.
conflation bound       No record is output more than 64 cycles after the
                       transfer of an update that supersedes it.
lost entry             Every owed entry passed over before this record was
                       superseded by an update transferred before c. Owed
                       entries start 2 cycles after the enable, or at the
                       marker's position, and count only where every row in
                       force from 16 cycles before the entry's transfer to c
                       selects the key.
marker without lap     More than (cursor bound + 2,048) updates were
                       transferred before c.
marker position        The position is the head, between the updates
                       transferred up to c−12 and up to c−1, and above the
                       last record.
marker format          Key, seq and record are zero.
end-to-end latency     In the uncontended probe of run ``bypass``, the
                       record follows the update's transfer by at most 17
                       cycles.
undelivered            After input stops and credit has come back, each
                       enabled subscriber has output the latest entry of
                       every key it selects from its first owed position.
=====================  ======================================================

The bench checks of the following table are made outside the model.

=====================  ======================================================
Check                  Rule
=====================  ======================================================
input handshake        ``in_ready`` is low in the cycle after a transfer, and
                       in the four cycles after an interest-map row.
input rate             A book update presented since the cycle after a book
                       transfer is taken two cycles after it, when no
                       configuration word was taken in the last 8 cycles.
throughput             In a window with ``in_valid`` held high and book
                       updates only, the transfers are half the cycles,
                       within one.
reset                  From E+4 ``in_ready`` and every ``recN_valid`` are low.
                       ``in_ready`` stays low before R+260 and rises by
                       R+272. The first word waiting is taken in the first
                       cycle of ``in_ready``. Transfers at edges E to E+4 are
                       not logged, and the model restarts at E+4.
lane starvation        In every 64-cycle window in which both lanes of a
                       reader have a backlog, each lane outputs at least 8
                       records.
watchdog               The run ends within its cycle limit.
=====================  ======================================================

The model does not check the bound of 24 cycles within which a superseded
entry becomes invalid, because a record read before the clear can still
leave later. The 9-cycle readable bound enters only through the session
start and marker windows. The 8-cycle lane path and the one-cycle bypass
are checked only by the RTL's own assertions. Those run only in a build
with assertions enabled. The runs of section 7 were built with
``--assert``, and the sign-off build of the bench has no such option.

3 Runs
======

The bench is built by Verilator with ``--binary --timing`` from the file
list ``tb/cfe_tb.f`` (package, RTL, macro and clock-gate models, model,
bench) and run once for each entry below, from the project's root, with
``+period_ns=0.694`` appended. Every run starts with a power-on reset of 20
cycles, and the first book update waits for the first cycle of
``in_ready``.

The runs are given in the following table. Cycles are from the runs at RTL
revision 68f01a6.

=========================  ==================================================  ===================  ======
Plusargs                   Stimulus and run checks                             Covers               Cycles
=========================  ==================================================  ===================  ======
``+test=workload``         All 64 subscribers, mixed maps on rows 0 and 1,     requirement 1,       8,178
                           limits 16 to 215, return delays 1 to 40, enables    R11, R13
                           spread over the first 512 updates, then 3,000
                           updates at full rate. Throughput over a
                           5,000-cycle window must be 500 per 1,000, and at
                           least one resync marker must occur.
``+test=bypass``           One subscriber at a time at the head for the        requirement 2, R6
                           end-to-end bound (24 probe records). Then one key
                           40 times back to back, partner keys of one table
                           word, neighbouring words, two table macros and a
                           hot set of four keys with discarded types 1 and
                           5 to 15 mixed in. Subscribers at the head, behind
                           on held credit and credit-bound, drained to the
                           latest entry of each key.
``+test=at_head``          All 64 subscribers at the head, 40 distinct keys,   R3
                           20 spaced by 70 cycles and 20 at full rate. Every
                           subscriber must output all 40.
``+test=both_lanes``       One subscriber per lane in reader 0 and two per     R4
                           lane in reader 2, 600 distinct selected updates
                           behind held credit, then released together. The
                           starvation check runs while both lanes have a
                           backlog.
``+test=lap``              Group A waits exactly 2,048 behind the head and     R1, R5, C3
                           must get its entry with no marker. Group B (16
                           subscribers) waits at slot 15 while the append at
                           position 2,063 lands there, with credit returned
                           from 6 cycles before to 9 cycles after that
                           transfer, and has selected entries in flight
                           behind it. Group C is lapped with no credit for
                           its marker and must get exactly one.
``+test=clear_race``       Slots 0 to 2,047 hold distinct keys, then 256       R2, C2
                           updates of the keys of slots 3, 11, ... 2,043 at
                           full rate, so every clear targets bank 3. Updates
                           162 and 163 of the burst both carry the key of
                           slot 163. Throughput must hold during the fill
                           and the burst, and the raced key's newest entry
                           must be delivered.
``+test=config``           12 subscribers under traffic with 120 random        C4, R5
                           events: row rewrites, disables, enables, disable
                           and enable back to back, limit changes (0 to 16),
                           repeated enables and disables.
``+test=credit``           Limit 4 with credit held: exactly 4 records, then   C1
                           disable and enable with no return and no further
                           record. Limits 1 to 7 with return delays 1 to 50,
                           a limit lowered below the outstanding count, then
                           0, then raised. Three returns at zero before an
                           enable with limit 2 (exactly 2 records).
``+test=reset``            Two rounds of reset in mid-traffic (20 and 16       R7
                           cycles low, the second inside the four cycles
                           after a map row) with returns presented through
                           reset and the clear. The first word after reset
                           is an enable, taken in the first cycle of
                           ``in_ready``. After reset maps, limits and
                           outstanding counts start from zero.
``+test=random +seed=1``   24 random subscribers, two key rows with a hot      all model checks
                           set, random gaps, discarded types, rows,
                           enables, limits, back-to-back disable and enable,
                           and credit holds.
``+test=random +seed=2``   As seed 1. Even seeds also reset at a random        all model checks
                           point.
``+test=random +seed=3``   As seed 1.                                          all model checks
=========================  ==================================================  ===================  ======

Directed cases from the protocol models, when they are placed in
``tests/cases/``, are turned into checks within these runs and listed here.
None were present at revision 68f01a6.

4 Workload figures
==================

The workload run prints the figures of the following table. Lane and
reader rates are measured over the same 5,000-cycle window as the
throughput. The lane rate is estimated at the ports as the positions that
each subscriber's records advance over, so it leaves out slots read after
a subscriber's last record before a lap.

==================================  ==================================================  =========
Figure                              Meaning                                             68f01a6
==================================  ==================================================  =========
updates_per_kcycle                  book updates taken per 1,000 cycles                 500
lane_slots_per_kcycle               mean over the 8 lanes, slots per 1,000 cycles       276
lane_slots_per_kcycle_min           slowest lane                                        142
reader_records_per_kcycle           mean over the 4 readers, records and markers        95
reader_records_per_kcycle_min       slowest reader                                      78
resync_markers                      markers in the whole run                            64
superseded_output_worst_cycles      oldest supersede at the time a record was output    11
cycles                              length of the run                                   8,178
==================================  ==================================================  =========

Other runs print the figures of the following table.

==================  ==================================  ===========  =========
Run                 Figure                              Unit         68f01a6
==================  ==================================  ===========  =========
bypass              end_to_end_worst_cycles             cycles       13
bypass              superseded_output_worst_cycles      cycles       19
both_lanes          two_lane_records_per_kcycle         records      1,000
lap                 lap_slot_15_records                 subscribers  3
lap                 lap_slot_15_markers                 subscribers  13
clear_race          fill_updates_per_kcycle             updates      500
clear_race          burst_updates_per_kcycle            updates      500
clear_race          superseded_output_worst_cycles      cycles       none
==================  ==================================  ===========  =========

5 Checks seen to fail
=====================

Each check was made to fail once by a wrong expectation. A private copy of
the model and bench, outside the repository, carried 45 such changes, each
switched on by its own plusarg, and the run named in the following table
was repeated with each one at revision 68f01a6. In every case the first
failing line named the intended check.

=====================  ===================================================  ============
Check                  Wrong expectation                                    Run
=====================  ===================================================  ============
record format          bit 575 expected set, and type 2 expected            bypass
enable                 subscriber 0 taken as never enabled                  bypass
disable window         window of −2 cycles                                  config
credit                 limit taken one lower                                credit
data integrity         seq expected one higher                              bypass
order                  positions expected to skip one                       bypass
session start          start taken 40 positions later                       bypass
interest map           key row bit inverted                                 bypass
conflation bound       bound of 12 cycles                                   bypass
lost entry             superseded entries taken as owed                     bypass
end-to-end latency     bound of 12 cycles, and 25 probe records expected    bypass
marker format          zero fields expected non-zero                        lap
marker without lap     lap distance taken 200 larger                        lap
marker position        head window 30 higher, and last record 5,000 higher  lap
undelivered            last delivered entry taken as owed                   at_head
reset                  valid expected high, ready window moved by 20        reset
                       cycles either way, first-cycle transfer expected
                       one later, record counts after reset off by one
input handshake        rule moved to the second cycle, and a row gap of 5   bypass
input rate             ``in_ready`` expected low                            workload
throughput             count, window and result expectations moved          workload
lane starvation        64 records a lane per window, and 1,004 windows      both_lanes
watchdog               limit of 500 cycles                                  bypass
run checks             each count or position checked by the lap, credit,   each of
                       at_head, clear_race and workload runs moved          these runs
=====================  ===================================================  ============

The data integrity check also found a lap fault of the R1 kind in a
behavioural stand-in used to debug the bench before the RTL existed: a
record at position 663 carried the update appended 2,048 positions later.

6 Four-state reset run
======================

``tb/cfe_reset_x_tb.sv`` runs the RTL in four states on the project's
simulator from the file list ``tb/cfe_reset_x_tb.f``. ``rst_n`` is low
from time zero for 20 cycles, and from edge E+4 (edge 5) on ``in_ready``,
every ``recN_valid`` and every ``recN_sub`` must be known in every cycle.
After the clear it configures one subscriber per reader, sends 300 book
updates and returns credit, so the outputs are checked while records flow.
It passes when it prints ``RESET X CHECK PASS`` and the simulator exits
with 0. The command is kept with the tool notes.

7 Results
=========

The results at RTL revision 68f01a6 are given in the following table.
Times are wall-clock seconds of one Verilator binary built with
``--assert``, on one thread.

=========================  ======  =======  ================================
Run                        Result  Seconds  Note
=========================  ======  =======  ================================
workload                   pass    0.33
bypass                     pass    0.11
at_head                    pass    0.11
both_lanes                 pass    0.15
lap                        pass    0.16
clear_race                 pass    0.30     no superseded record output
config                     pass    0.16
credit                     pass    0.16
reset                      pass    0.13
random seed 1              pass    0.11
random seed 2              pass    0.18
random seed 3              pass    0.09
four-state reset           fail    0.3      RTL assertions, see below
=========================  ======  =======  ================================

The following items are open.

- The four-state run keeps every control output known from E+4, with 900
  records output, but the simulator exits with 1. Concurrent assertions in
  the log, clear queue, latest-slot table, lane and subscriber fail at
  edges 1 to 3, before the synchronized reset reaches the partitions,
  because their operands and disable conditions are still unknown. The
  run stays listed as failing until those assertions are disabled while
  reset is unknown.
- In ``clear_race`` no superseded record is output at all, because lane
  reads of bank 3 wait behind the queued clears. The 64-cycle bound is
  exercised only in ``bypass`` (19 cycles) and ``workload`` (11 cycles).
  Whether the clear of burst update 162 was really delayed past the append
  of update 163 is not visible at the ports.
- The workload's lane rate estimate (276 slots per 1,000 cycles a lane) is
  well below the 0.8 slot a cycle that the interface specification
  describes for full-rate input. The estimate is a lower bound, and no
  rate is a stated requirement, so the run does not fail on it.
- With all 64 subscribers on one position, one bank serves every lane, so
  a position takes about 64 cycles. The ``at_head`` run is paced for it.
- The sign-off bench stage was not run for this plan. Its last report
  for the top, which was read, ran only the workload run and judged it
  BENCH PASS with the figures of section 4. Its build does not enable
  assertions, so the RTL's lane-path and bypass assertions do not run in
  sign-off.
