==================================
Spoonsful-CFE verification plan
==================================

1 Testbench
===========

The top-level testbench ``cfe_tb`` instantiates ``cfe_top`` as ``dut`` and
checks it at its ports only, against the rules of the interface
specification. It is written from that document and from the reference
model in ``model/cfe_model_pkg.sv``, not from the RTL. Scan is held off
(``scan_en`` and ``scan_in`` at 0) in every test but ``shift_start``, which
starts a shift of 40 cycles with random ``scan_in`` (section 3).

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
Scan driver            Drives a shift from a given cycle. From its first
                       cycle until the following reset has acted (E+4) the
                       state is lost: records are not checked, no word is
                       presented, no credit is returned and the input
                       checks stand down.
Bench checks           Input handshake and rate, reset timing, throughput
                       windows, starvation, and the per-run checks of
                       section 3.
Watchdog               Fails a test that passes 12,000 cycles from the
                       start of its power-on reset (16,000 in
                       ``lane_marker``, 60,000 in ``clear_race``, 80,000 in
                       ``alias_burst``, 100,000 in ``lap``). A backstop in
                       simulated time ends the run after the sum of its
                       tests' limits plus 2,000 cycles.
=====================  ======================================================

Stimulus comes from the bench's own xorshift generator seeded by
``+seed=N`` (default 1), so a run repeats whatever state the simulator
gives to ``$urandom``. ``+trace`` prints every record. The clock period is
taken from ``+period_ns`` (0.694 ns in functional runs).

``+test=`` names one test, or several separated by commas, which run in
that order in one simulation (``+test=reset,shift_start``). A later test
starts as from power-on. The bench drops its queued input, credit returns,
holds and plans, takes a new reference model, seeds its generator again and
applies the power-on reset of 20 cycles with its first book update, so the
test draws the same stimulus as when it runs alone and ends the same number
of cycles after that reset. The design's assertions stay on through this
reset, since the engine starts it from a known state. Records output
before it has acted are not checked, as at power-on. Only the count of
failed checks is carried from one test to the next, so a failed check in
any test fails the run. In a run of several tests each test prints its own
cycles (``FIGURE cycles_NAME``, from the start of its reset) and its
failed checks, and ``FIGURE cycles`` gives the whole run.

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
marker position        The position is the head of cycle c−6, the number of
                       updates transferred up to c−6, and above the last
                       record.
marker format          Key, seq and record are zero.
end-to-end latency     In the uncontended probes of run ``bypass``, one on
                       each of the 8 lanes, the record follows the update's
                       transfer by at most 17 cycles, and the worst probe
                       takes exactly the design's 14.
undelivered            After input stops and credit has come back, each
                       enabled subscriber has output the latest entry of
                       every key it selects from its first owed position,
                       within the drain window of section 3.3.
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
two lanes              Each lane of every reader has two subscribers with a
                       backlog. In every 64-cycle window in which all four
                       of a reader's subscribers are at least 128 positions
                       behind the head, the reader outputs a record in
                       every cycle (*Spoonsful-CFE design review*,
                       finding R4).
lane starvation        In the same windows each lane of the reader outputs
                       at least 31 records, which is half the window within
                       one, since the output arbiter is round-robin (reader
                       specification, section 7).
subscriber starvation  In the same windows each subscriber outputs at least
                       14 records, half of its lane's share within two.
lane pair              Two subscribers of lane 0, alone in their reader,
                       read one backlog, so the lane issues in every cycle.
                       In every 32-cycle window in which both have at
                       least 64 entries of it left, each outputs at least 14
                       records, because the issue arbiter searches from
                       the one after its last pick (reader specification,
                       section 3).
lane against marker    One subscriber of a reader reads a backlog at limit
                       255 while markers of the reader wait. A marker waits
                       from 3 cycles after the return that frees it until
                       it is output, and the lane from the backlog's first
                       record to its last. In every cycle in which both
                       wait there is an output, and it goes to the one of
                       the two that did not take the previous output
                       (interface specification, section 6.1). Each reader
                       has at least 20 such cycles, the lane takes half of
                       them within one, and every marker and backlog record
                       is output.
lone rate              A subscriber alone in its reader, with credit to
                       spare, sends a backlog of 48 records within 50 cycles
                       of its first (reader specification, section 5).
marker rotation        Two markers of one reader freed for the same cycle, by
                       a limit packet in cycle t and a credit return in cycle
                       t+2, leave in round-robin order after the reader's
                       last marker.
pick order             Subscriber 12 of each reader is the lane's last pick,
                       and the lane then idles. Subscribers 2 and 14, which
                       become eligible with 12 in one cycle, output their
                       records of one update with 14 first, because the
                       search starts after the last pick (reader
                       specification, section 3).
superseded output      A subscriber that reads entries more than 24 cycles
                       after their superseding update's transfer sends no
                       superseded entry. The model counts such records for
                       each subscriber.
output skip            A record whose reader's other lane reads the same
                       update in the same cycle and does not select it
                       leaves exactly 14 cycles after the transfer
                       (interface specification, sections 6.1 and 7).
output rate            With lane 1 of reader 3 holding a record in every
                       cycle and lane 0 selecting nothing, ``rec3_valid``
                       is high in every cycle from the 200th record to the
                       2,200th.
shift start            No assertion of the design fires when a shift starts
                       right after two updates of one table word, and every
                       check passes after the reset that follows.
watchdog               Each test ends within its cycle limit.
=====================  ======================================================

The model does not check the bound of 24 cycles within which a superseded
entry becomes invalid in general, because a record read before the clear
can still leave later. The superseded output check applies it only to
subscribers that are held back and read the entries well after their
clears. The 9-cycle readable bound enters only through the session
start and marker windows. The 8-cycle lane path and the one-cycle bypass
are checked only by the RTL's own assertions. The sign-off simulator
enables assertions by default, so these are active in every RTL run of the
bench, sign-off included, once the power-on reset is over. The bench holds
them off with ``$assertoff`` until the first cycle of ``in_ready``, because
a gate-level run starts from a random state and its registers are
arbitrary until reset acts. The mutated netlists of the mutant check carry
none of the RTL's assertions (section 7).

3 Runs
======

The bench is built by the sign-off simulator with ``--binary --timing``
from the file list ``tb/cfe_tb.f`` (package, RTL, macro and clock-gate
models, model, bench) and run once for each entry of the bench list of
section 3.6, from the project's root, with ``+period_ns=0.694`` appended.
Every test starts with a power-on reset of 20 cycles, and the first book
update waits for the first cycle of ``in_ready``.

The tests are given in the following table, each with the plusargs that
run it alone. Cycles are from the sign-off
bench run of section 8, on the RTL of commit 0569ea5. That RTL has two
scan lanes a reader (LANES = 2), eight lanes on the log's crossbar, the
log's return register of the *Spoonsful-CFE design review*, section 7,
and the clear stage of the *Spoonsful-CFE log partition* specification,
section 5.2. Every run but ``lap`` takes the same cycles as on the RTL of
commit 4b8d371, before the clear stage.

=========================  ==================================================  ===================  ======
Plusargs                   Stimulus and run checks                             Covers               Cycles
=========================  ==================================================  ===================  ======
``+test=workload``         All 64 subscribers, mixed maps on rows 0 and 1,     requirement 1, R11,  8,178
                           limits 16 to 215, return delays 1 to 40, enables    R13
                           spread over the first 512 updates, then 3,000
                           updates at full rate. Throughput over a
                           5,000-cycle window must be 500 per 1,000, and at
                           least one resync marker must occur.
``+test=bypass``           One subscriber at a time at the head, with an even  requirement 2, R6    3,531
                           and an odd probe in each reader, which gives one
                           probe on each of the 8 lanes, each of 6 updates
                           with gaps of 30 and 31 cycles (48 probe records).
                           Every probe is within the end-to-end bound and the
                           worst takes exactly the design's 14 cycles. The
                           bench's figure was 13 cycles before the log's
                           return register was added. Then one key 40
                           times back to back, partner keys of one table
                           word, neighbouring words, two table macros and a
                           hot set of four keys with discarded types 1 and 5
                           to 15 mixed in. Subscribers at the head, behind on
                           held credit and credit-bound, drained to the
                           latest entry of each key.
``+test=at_head``          All 64 subscribers at the head, 40 distinct keys,   R3, pick order       2,971
                           20 spaced by 70 cycles and 20 at full rate. Every
                           subscriber must output all 40. Then subscriber 12
                           of each reader reads one update alone, and
                           subscribers 2 and 14 join it at the head for the
                           next, which 12 does not select. Subscriber 14
                           must be served first (section 7.1).
``+test=lane_marker``      Two subscribers on each lane of every reader, 600   R4, lone rate,       13,361
                           distinct selected updates behind held credit,       lane pair
                           released together. The two lanes, lane starvation
                           and subscriber starvation checks run on each
                           64-cycle window in which a reader's four
                           subscribers are all behind. Then subscribers 4
                           and 10 of each reader, both on lane 0, read 200
                           distinct updates, and the lane pair check runs
                           on each 32-cycle window. Then subscribers 1 to
                           15 of every reader send one record at limit 1 and
                           hold its credit while 2,064 updates lap them, and
                           subscriber 0 waits at limit 0 in front of 160
                           distinct selected updates. In each reader in turn
                           subscriber 0 gets limit 255, and from the cycle
                           after its first record the 15 held returns come
                           back one a cycle. A lane record and a marker then
                           both wait for the output for about 29 cycles, in
                           which the lane against marker check runs. Then all
                           64 subscribers wait at limit 0 behind 48 distinct
                           updates, and each in turn, one in every reader at
                           a time, gets limit 255 and must send the 48
                           records within 50 cycles of its first.
``+test=lap``              Group A waits exactly 2,048 behind the head and     R1, R5, C3, C4,      87,126
                           must get its entry with no marker. Group B (16      model cases,
                           subscribers) waits at slot 15 while the append at   queue bound
                           position 2,063 lands there, with credit returned
                           from 6 cycles before to 9 cycles after that
                           transfer, and has selected entries in flight
                           behind it. At least one record of position 15 must
                           leave after the head has passed 2,063, and no B
                           subscriber may get two markers. Group C is lapped
                           with no credit for its marker and must get exactly
                           one. Then a reset, and 32,838 updates past
                           position 32,767 with the sequences of section 3.1
                           and review cases C3 and C4, then a fill of 2,048
                           and the whole bank-4 burst on fresh and aliased
                           keys (532 updates, section 3.4). Then the bank-2
                           burst of 292 clears that write, followed by 200
                           that miss, and 24 updates on each bank of keys
                           written less than 400 positions back. The input
                           rate and throughput checks run through the
                           bursts, and four detectors read the bank-2
                           burst's targets afterwards.
``+test=clear_race``       Slots 0 to 2,047 hold distinct keys, then the       R2, C2, model case   31,098
                           worst burst of the *Spoonsful-CFE log partition*
                           specification, section 5.3: 295 updates at full
                           rate, each of a key whose latest entry lies in
                           bank 3, starting with the keys of slots 3, 11, ...
                           2,043. Updates 162 and 163 of the burst both carry
                           the key of slot 163. Throughput must hold during
                           the fill and the burst, and the raced key's newest
                           entry must be delivered. Four sweepers wait at
                           limit 0 from position 320 and read the burst's
                           targets after it, sending no superseded entry.
                           Then 820 fresh keys and a burst of 90 updates on
                           every bank from bank 1, read afterwards by four
                           auditors under the same rule. Then a fill of 1,400
                           distinct keys, each bank's keys in a map row of
                           their own, and 184 bank-5 updates in which one in
                           every eight after the first 120 clears bank 2
                           instead, so the bank-2 clears take higher queue
                           entries. A bank-6 burst of 30 follows, opened by a
                           clear whose target slot is rewritten by the next
                           update. Four inspectors select the rows of banks
                           2, 5 and 6 at limit 0 and must send one record for
                           each of their 525 keys and no superseded one.
                           Last, a second fill of 2,048 distinct keys, then
                           updates of every key whose latest entry lies in
                           bank 4 until none is left, with no other key,
                           which takes the clear queue to the depth of that
                           worst burst, and then the same on bank 6 (section
                           7.1). Four detectors select the rows of banks 4
                           and 6 at limit 0 from fill position 600 and must
                           send no superseded entry. Throughput must hold
                           through both sequences. Each drain's window
                           follows from the lanes' scan rate (section 3.3).
``+test=config``           12 subscribers under traffic with 120 random        C4, R5               7,105
                           events: row rewrites, disables, enables, disable
                           and enable back to back, limit changes (0 to 16),
                           repeated enables and disables.
``+test=credit``           Limit 4 with credit held: exactly 4 records, then   C1, model case       8,973
                           disable and enable with no return and no further
                           record. Limits 1 to 7 with return delays 1 to 50,
                           a limit lowered below the outstanding count, then
                           0, then raised. Three returns at zero before an
                           enable with limit 2 (exactly 2 records). Then
                           subscriber 17 at limit 1 sends one record, is
                           disabled and enabled with it held, and sends the
                           next update's record only after the return. Last,
                           subscriber 11 of reader 2 reads 32 distinct
                           selected updates at limit 1 with returns after 1
                           cycle. It restarts on spent credit at each of the
                           31 entries after its first record and must send
                           all 32 (section 7.1).
``+test=reset``            Two rounds of reset in mid-traffic (20 and 16       R7                   5,781
                           cycles low, the second inside the four cycles
                           after a map row) with returns presented through
                           reset and the clear. The first word after reset is
                           an enable, taken in the first cycle of
                           ``in_ready``. After reset maps, limits and
                           outstanding counts start from zero.
``+test=random +seed=1``   24 random subscribers, two key rows with a hot      all model checks     2,778
                           set, random gaps, discarded types, rows, enables,
                           limits, back-to-back disable and enable, and
                           credit holds.
``+test=random +seed=2``   As seed 1. Even seeds also reset at a random        all model checks     5,878
                           point.
``+test=random +seed=3``   As seed 1.                                          all model checks     2,599
``+test=output_skip``      Subscriber 63 (reader 3, lane 1) selects key 0x101  interface 6.1 and    693
                           alone and subscriber 48 (lane 0) key 0x102 alone,   7, case output_skip
                           limit 4, both at the head. After 30 idle cycles
                           come six updates of 0x101, 40 or 41 cycles apart.
                           Both lanes read each one in one read, and lane 0's
                           result is not selected. Two more follow with 48
                           disabled. Every record of 63 must leave exactly 14
                           cycles after its transfer, so an unselected result
                           takes no output cycle, and 48 outputs nothing. The
                           run prints each probe's cycles.
``+test=output_rate``      Subscribers 49 and 51 (reader 3, lane 1) select     interface 4.4 and    2,938
                           every key and 48 (lane 0) none, all at limit 255,   6.1, case
                           credit back after 1 or 2 cycles. 1,200 distinct     output_rate
                           updates at the full rate, each read once by lane 0
                           and twice by lane 1. rec3_valid must be high in
                           every cycle from the 200th to the 2,200th record
                           of 49 and 51. The run prints the idle cycles and
                           fails on any. The input keeps 500 in 1,000 cycles,
                           and 49 and 51 get 1,200 records each.
``+test=skip_rate``        Subscriber 60 (reader 3, lane 0) selects key 0xFFF  reader partition 5,  5,813
                           alone and waits at limit 0 from position 1 behind   6 and 12, case
                           1,800 updates of keys 0 to 1,799 and one of 0xFFF   skip_rate
                           at position 1,801. A limit of 1 in cycle t starts
                           the scan with the log idle. The lane must pick in
                           every cycle, so the record of 0xFFF is due by
                           cycle t+1,812. The run prints its cycles after t
                           and fails on a later record, on none, and on any
                           other record of 60.
``+test=output_hold``      Subscriber 18 (reader 1, lane 0) selects every key  reader partition 7,  547
                           of row 3, limit 8, credit back after 2 cycles, and  case output_hold
                           no other subscriber is enabled. Six updates of
                           distinct keys of row 3, about 30 cycles apart.
                           From the cycle after each record until the next,
                           rec1_valid must be low and rec1_sub and rec1_data
                           must keep the record, since no head and no marker
                           requests the output. The run prints the records
                           and idle cycles and fails once for each record
                           that is not held.
``+test=marker_wrap``      Subscribers 8 to 11 (reader 0) are lapped at limit  reader partition 7,  5,014
                           0 by 2,064 updates. Subscribers 2 (lane 0) and 3    9 and 12, case
                           (lane 1) then wait at limit 0 behind 100 updates    marker_wrap
                           that neither selects. Each marker is let out alone
                           by a limit of 1, the second while both lanes scan
                           the backlog. A lane 0 record, a lane 1 record and
                           records of both lanes follow, each after a marker.
                           Every marker must leave 5 cycles after its limit
                           and every record 14 cycles after its transfer
                           (lane 1 beside lane 0 in 15), and rec0 must carry
                           the eight outputs in that order.
``+test=shift_start``      Traffic on row 6 for one subscriber on each lane    interface 8, case    1,973
                           of every reader, then updates of key 0x6A4 in       shift_start
                           cycles t and t+2, scan_en high from t+3 for 40
                           cycles with random scan_in, then low, then a reset
                           of 20 cycles. The second key equals the first in
                           one round and is its table partner (key xor 1) in
                           the other. No assertion of the design may fire.
                           The bench stands down from the first shift cycle
                           to E+4, and the traffic after each reset must pass
                           every check (section 3.5).
=========================  ==================================================  ===================  ======

On the project's simulator, ``workload``, ``bypass``, ``at_head``,
``lane_marker``, ``lap`` and ``clear_race`` take the same number of cycles.
The other runs take the cycles of the following table, from the same
runs on the project's simulator.

=====================  ========  ===================
Run                    Sign-off  Project's simulator
=====================  ========  ===================
config                 7,105     7,082
credit                 8,973     9,097
reset                  5,781     5,732
random seed 1          2,778     3,161
random seed 2          5,878     4,252
random seed 3          2,599     2,809
=====================  ========  ===================

The parts that the one-lane bench restated are kept at LANES = 2 where
they test something of their own. The lane against marker part of
``lane_marker`` is the only check of the output arbiter between a lane
and the marker source, and it runs with lane 1 of each reader idle. The
bypass probes take one lane each, and the design figure stays at the 14
cycles that the two-lane RTL gives. The drain windows of section 3.3
follow the busiest lane's backlog for any number of lanes. The spacing of
the first 20 updates of ``at_head`` keeps each of them alone in the lanes
(section 8). The two-lane part of ``lane_marker``, which the one-lane
bench ran only at LANES = 2, now covers every reader.

3.1 Protocol model cases
------------------------

Each counterexample of the protocol models in ``tests/cases/``, and each
case of the clear stage there, is a directed sequence inside one run, as
the following table gives. Positions in the ``lap`` run count from the
reset in its second part.

=========================  ==============  ======================================================================
Case                       Run             Sequence and checks
=========================  ==============  ======================================================================
bound_burst                ``lap``         After the bank-4 burst, every key whose latest entry lies in bank 2,
                                           oldest first, until none is left (292 updates), then at once the 200
                                           keys written at bank-2 positions 1,304 to 2,899, whose clears miss.
                                           The input rate and throughput checks run through both parts. Then
                                           24 updates on each bank of keys written less than 400 positions
                                           back, whose targets stay valid after the input stops. Subscribers
                                           9, 26, 43 and 58 select the rows of the burst's keys (4 and 12 to
                                           14) and wait at limit 0 from fill position 1,300, then read the
                                           targets and must send no superseded record.
clear_miss_keeps_entry     ``lap``         Key 0x00D at position 3, key 0x00E at update 32,771 in slot 3 with the
                                           lap bits of 3, then key 0x00D at update 32,776, whose clear reads the
                                           header of key 0x00E and misses. The detectors of
                                           ``clear_queued_lap_alias`` must get the entry of key 0x00E.
clear_queue_two_banks      ``clear_race``  The fill and the bank-3 burst. The input keeps its full rate through
                                           the burst, the sweepers read the burst's targets afterwards and send
                                           no superseded entry, so no clear was lost, and the head group's lanes
                                           read bank 3 during the burst with every record in order.
clear_queued_lap_alias     ``lap``         Key 8 at position 50 and again at updates 32,817 and 32,818, the
                                           second in slot 50 with the lap bits of 50. Key 10 at position 60 and
                                           at updates 32,827 and 32,828, behind eight updates whose clears target
                                           bank 4, the bank of position 60. Two detectors wait at limit 0 and
                                           read the entries 40 cycles later: they must get each key's newest
                                           entry and no superseded one.
clear_same_slot_lap_alias  ``lap``         Key 7 at position 40 and again at update 32,808, in slot 40 with the
                                           same lap bits. The detectors must get the second entry.
clear_staged_slot_reused   ``lap``         Key 0x00B at position 20 and at updates 32,787 and 32,788, the second
                                           taken one cycle late, so that slot 20 is assigned as the clear of 20
                                           enters the stage of the idle bank 4. Key 0x00C at position 33 and at
                                           updates 32,800 and 32,801, the second two cycles late, behind eleven
                                           bank-1 clears, one of which meets the append of update 32,793. The
                                           clear of 33 is then in the stage when slot 33 is assigned. The
                                           detectors must get the newest entry of both keys, and the bench
                                           checks the spacing of the two late updates.
hot_key_over_a_lap         ``lap``         Key 4 at update 3,990, then 2,100 updates of key 1. A subscriber with
                                           its credit held is lapped and gets exactly one marker. One more update
                                           of key 1 then reaches it and a watcher whose credit comes back 150
                                           cycles after each record, so an entry left valid by a lost clear would
                                           leave past the conflation bound.
marker_first_output        ``lap``         Subscriber 3 of reader 2 selects key 9 at limit 0 from update 30, is
                                           lapped, and gets limit 2 at update 2,400. Its first output must be a
                                           marker at the head, followed by the record of key 9 at update 2,450.
record_after_slot_reused   ``lap``         Group B. Of the 16 subscribers, 3 read position 15 unlapped and send
                                           it after the head has passed 2,063. The model checks its data and that
                                           nothing below position 16 follows.
reenable_keeps_credit      ``credit``      Subscriber 1 of reader 1 at limit 1 sends the record of key 5, is
                                           disabled and enabled with that record held, and sends the record of
                                           the next key 5 update only after the return, with the update's
                                           position.
=========================  ==============  ======================================================================

The three sequences of the clear stage were placed with a probe module
bound into the log's clear logic, from a file list outside the
repository, on the RTL of commit 0569ea5. In the ``lap`` run the clear of 3 reads bank 3,
row 0, in cycle 73,027 and misses on a valid header. The clear of 20
enters bank 4's stage in cycle 73,047, the cycle in which slot 20 is
assigned. The clear of 33 is in bank 1's stage when slot 33 is assigned in
cycle 73,075, and on a copy without expiry in the stage it is read in
cycle 73,077, after the append. The bound burst takes the registered count
of valid clear-queue entries to 17 at the end of its clears that write and
to 19 in its first misses (cycle 82,217), against 18 in the deep bank-4
burst of ``clear_race`` and 2 in the bank-4 burst of ``lap``. The
specification derives 18.3 and 19.5. The bench sees none of this state,
only the input rate and the detectors' records, so a change of the clear
pipeline's timing can move a sequence off its case without any check
failing (section 8).

Four sequences differ from the case files. A marker's position is the
head when it leaves, so a subscriber that is lapped and resynchronized
after an entry was written never reads that entry. In the two lap-alias
cases, detectors waiting at limit 0 in front of the entries therefore
stand in for the case's lapped subscribers. In
``hot_key_over_a_lap`` the run has 2,100 updates of key 1 rather than
2,050, because the lapped subscriber skips a few key 1 entries that are
cleared before it reads them and was left 2,047 behind after 2,050. For
the same reason as above, one more update of key 1 follows the marker
instead of the last entry being delivered after it. In ``marker_first_output`` the subscriber falls behind
at limit 0 instead of through a busy lane, so only the head compare sees
the lap. Group B of the same run sees laps through lapped returns, and
none of its subscribers gets two markers. In ``reenable_keeps_credit``
subscriber 1 of reader 1 stands in for subscriber 1 of reader 0, whose
reader is still working through the returns of the held phase at that
point of the ``credit`` run.

3.2 Review cases
----------------

The four cases C1 to C4 of the *Spoonsful-CFE design review* are directed
sequences in the ``credit``, ``clear_race`` and ``lap`` runs. Their
outcomes are given in section 4 of that document. All four pass.

3.3 Drain windows
-----------------

A run ends each phase with a drain. The input stops, and the bench waits
in steps of 50 cycles until no enabled subscriber with its credit back
owes an entry, then applies the undelivered check. A lane scans at most
one slot a cycle, so a drain that the scan bounds takes at least the
busiest lane's backlog when the input stops. The backlog counts, for each
enabled subscriber whose limit can be above 0, the slots to the head from
its first owed position or one past its last record, whichever is later.
It counts at most 2,048 slots a subscriber, because a subscriber further
behind is lapped and resumes at the head. It can include slots already
scanned past without a record, and is therefore an upper bound. A drain's
window is its run's own figure or, if longer, twice that backlog plus 200
cycles. The factor of two covers the bank waits among the eight lanes and
the credit turns. The 200 cycles cover the lane path and the last
returns. Every drain prints its backlog, window and wait.

The rule was set with one lane a reader, where a lane carried all 16
subscribers of its reader, and it holds for any number of lanes, so it is
kept at LANES = 2. The four drains of ``clear_race`` have no figure of
their own and take the derived window. Their figures are given in the
following table, from the ``clear_race`` run of the sign-off bench run of
section 8 (the project's simulator gives the same). Backlog is in slots,
and window and waited are in cycles, waited in whole steps of 50.

================================  =======  ======  ======  =====
Drain                             Backlog  Window  Waited  Share
================================  =======  ======  ======  =====
after the bank-3 burst            3,120    6,440   3,700   57%
after the bursts on every bank    6,196    12,592  5,100   41%
after the bank-2, 5 and 6 bursts  1,728    3,656   1,750   48%
after the bank-4 and 6 bursts     2,031    4,262   2,050   48%
================================  =======  ======  ======  =====

The first two drains wait 3,700 and 5,100 cycles, within the fixed
windows of 4,000 and 6,000 cycles that the run had at LANES = 2 before
the one-lane change. With one lane a reader they waited 4,500 and 6,150,
and a window of the backlog alone, at one slot a cycle with no margin,
failed the first drain as undelivered (section 5).

The derived window sets the last three drains of ``lap``. After the lap
alias sequences the backlog is 2,057 slots, with a window of 4,314 cycles
against the run's 3,000, and the drain waits 50 cycles. After the bank-4
burst the backlog is 4,096 slots, the window 8,392 cycles and the wait
2,700 cycles, and at the end of the run 6,060 slots, 12,320 cycles and
4,050 cycles. The first drain of
``credit`` has a backlog of 993 slots and keeps its own window of 4,000
cycles, and waits 2,350 (3,300 with one lane a reader). Every other drain
keeps its own figure.

3.4 Aliased burst run
---------------------

The run ``+test=alias_burst`` holds a bank-4 burst on aliased keys, as the
case ``alias_burst`` in ``tests/cases/`` gives. From reset it writes a key
of its own to every bank-4 position from 84 to 2,892 and filler keys
elsewhere, up to position 32,837. Then 2,048 positions take distinct keys
at bank 4, and the burst updates the key with the oldest bank-4 target
until none is left, counting the keys of the first positions by their
wrapped 15-bit distance. The burst has 678 updates. Subscriber 13 of each
reader selects map rows 4, 12 and 13 and waits at limit 0 from fill
position 1,200, then reads the burst's targets. The input rate and
throughput checks run through the burst, and the four subscribers must
send no superseded record.

On the RTL of commit 0569ea5 the run passes in 73,157 cycles, with the
678 updates of the burst at 500 in 1,000 cycles, on the project's
simulator and on the sign-off command's bench build of section 8. It is
not in the bench list of the sign-off configurations, whose twelve runs
are the most that the sign-off command takes (section 3.6). It has not
been appended to a run of that list as the tests of section 3.5 were. The
``lap`` run carries a burst of the same kind on its own stale keys, whose
limit of 312 updates was lifted, so it now runs to its end at 532
updates. The run ``alias_burst`` stays in the bench for its longer burst.

On the RTL of commit 4b8d371, before a clear that misses freed its bank
in its check cycle, the run failed. Its first failing line, the same on
the project's simulator and on the sign-off simulator, was the
following::

    BENCH FAIL cycle 70788 sub -1 pos -1 input rate: book update not taken two cycles after the last one

The input first stalled at update 321 of the burst, when the clear queue
held more than 20 entries. On the project's simulator, which goes on past
a failure, the input then stalled once every 17 cycles up to cycle
71,536, the 676 measured updates of the burst took 1,397 cycles instead
of 1,352, and the throughput check failed as well. The four subscribers
sent no superseded record, so no clear was lost. This conflicted with the
update input rate of the interface specification (section 4.1) and with
its bank burst section (6.2).

The ``lap`` run of this plan was also run on the RTL of commit 4b8d371,
from a file list outside the repository that takes every file of the RTL
from that commit, on the project's simulator. It fails with the following
first line::

    BENCH FAIL cycle 78375 sub -1 pos -1 input rate: book update not taken two cycles after the last one

The first stall is at update 321 of the 532 (cycle 78,376), the burst's
530 measured updates take 1,087 cycles and fail the throughput check, and
the bank-2 burst that follows stalls as well and gives 490 updates in
1,000 cycles. On the RTL of commit 0569ea5 both bursts keep the full rate
(section 8).

3.5 Output and shift tests
--------------------------

The tests ``output_skip``, ``output_rate`` and ``shift_start`` are directed
cases of the interface specification, written from it and not from the
RTL, and each has a case file in ``tests/cases/`` of the same name. Their
cycles in the table of section 3 are from the bench item of ``signoff run
signoff/cfe_top.toml --only bench`` on the RTL of commit 72123b2, and the
project's simulator gives the same.

``output_skip`` holds the design's uncontended figure of 14 cycles
(section 7 of the interface specification) for a record whose reader's
other lane reads the same update in the same cycle and does not select
it. That lane has no record, so under the round-robin of section 6.1 it
must not take the output. The first probe is the case as specified, 30
idle cycles after the configuration. The next five repeat it from
whatever state the output arbiter is left in, and the last two, with the
other subscriber disabled, are the plain uncontended case, which checks
the probe itself. Like the bypass probes, the check holds a design figure
that the requirements (17 cycles) do not.

``output_rate`` counts the records of subscribers 49 and 51 on ``rec3``
in output order and requires ``rec3_valid`` in every cycle from the
200th to the 2,200th. The two subscribers read every new entry while it is
the newest, so lane 1 has a record in every cycle, and lane 0's reads of
the same entries are never selected. The check sees the output only, so a
design whose lane 1 fell behind for another reason would fail it too. The
run also measures the input rate over the burst.

``skip_rate`` is a directed case of the *Spoonsful-CFE reader partition*
specification, sections 5, 6 and 12, written from it and not from the
RTL, with a case file of the same name. A lane whose returns come back
without delay holds seven reservations while it picks in every cycle, and
a result that its subscriber does not select leaves the buffer head in its
first cycle there, so the lane scans one slot a cycle. Subscriber 60 waits
at limit 0 from position 1 behind 1,801 entries, of which only the last
(key 0xFFF) is selected, and a limit of 1 transferred in cycle t starts
the scan. The limit applies to outputs driven from cycle t+5, so the first
pick is made in cycle t+4 and the pick of position 1,801 in cycle t+1,804.
Its record is due after the lane path of 8 cycles, in cycle t+1,812. The
run prints ``FIGURE skip_rate_record_cycles`` (cycles from t to the
record) and fails on a later record, on none, and on any other record or
marker of subscriber 60.

The run fails on the RTL of commit 7efd416 on the project's simulator,
with the record 2,037 cycles after the limit, 225 cycles over the bound
or one for every eight of the 1,801 slots::

    BENCH FAIL cycle 5968 sub 60 pos 1801 skip rate: record 2037 cycles after the limit in cycle 3931, bound 1812 for 1801 slots

There a result whose map bit arrives late as 0 is skipped only in its
second cycle at the head, so its reservation lasts a cycle longer and the
lane picks nothing in one cycle of nine. On the RTL of commit 0d06ee1
the record leaves 1,812 cycles after the limit and the run passes. The
cycles of ``skip_rate`` in the table of section 3 are from that run on the
project's simulator, alone and as the second test of
``+test=at_head,skip_rate``. A build of the bench by the sign-off
simulator with ``--binary --timing``, made outside the sign-off command,
gives the same cycles on both RTLs and stops at the line above on the RTL
of commit 7efd416. The sign-off command has not run the test. The
checks for a missing record and for another record were seen to fail on
copies of the bench outside the repository, the first with a limit of 0
instead of 1 and the second with row 7 of subscriber 60 selected as well.

``shift_start`` is the one test that drives ``scan_en``. Updates of one key
are transferred in cycles t and t+2, the second with the same key and
then, after a reset, with its table partner (key xor 1), and ``scan_en``
is high from cycle t+3 for 40 cycles with random ``scan_in``. ``scan_en``
then falls, ``rst_n`` falls in the next cycle for 20 cycles, and one
subscriber on each lane of every reader then receives 96 updates of one
map row, same-key and partner pairs back to back among them, under every
check of the model. The same traffic runs before each shift. The bench
stands down from the first cycle of the shift until the reset has acted
(E+4). In that time it checks no record, presents no word, returns no
credit and makes no input check, and the model restarts at E+4 as after
any reset. The design's assertions stay on, and the run fails when one
fires. The bench's own closing line does not see them. On the sign-off
simulator a failed assertion stops the run before that line, and on the
project's simulator the run exits with 1 while the bench may still print
``BENCH PASS``. ``make sim`` therefore ends with ``BENCH CHECK PASS``
only if the simulator exits with 0 and the bench's pass line is there,
and with ``BENCH CHECK FAIL`` and exit status 1 otherwise. Its bad case
(``make case-bench-verdict``, in ``check-cases``) is a bench that prints
its pass line after one of its own assertions has failed.

The same case at the log alone is ``tb/cfe_log_shift_tb.sv``, from the
file list ``tb/cfe_log_shift_tb.f``, run by ``make sim-log-shift`` on the
project's simulator. After each reset it strobes key 0x6A4 in cycle n and
the same key, or in a second round the partner key, in cycle n+2, and
raises ``scan_en`` from cycle n+3 for 40 cycles, then from n+1, n+2, n+4
and n+5, ten cases in all. Last, after a reset, it strobes 16 updates
with same-key and partner pairs back to back, checks the head at 16 and
reads the last entry on lane 0. The bench cannot see the assertions, and a
failed one shows only in the simulator's exit status. The target
therefore prints ``LOG SHIFT CHECK PASS`` and exits with 0 only if the
simulator exits with 0 and the bench's closing line is there, and prints
``LOG SHIFT CHECK FAIL`` and exits with 1 otherwise. It is not in a
sign-off bench list, whose benches instantiate ``cfe_top`` as ``dut``.

On the RTL of commit f295a74, before the repair of commit 72123b2, the
three runs fail on the sign-off simulator (the bench item run in a copy of
the tree with that RTL) and on the project's simulator, and the other
twelve pass. The first failing lines are the following::

    BENCH FAIL cycle 346 sub 63 pos 1 output skip: beside an unselected lane 0 result: record 15 cycles after the transfer in cycle 331, expected 14
    BENCH FAIL cycle 889 sub 49 pos -1 output rate: rec3_valid low in 1000 cycles between record 200 (cycle 888) and record 2200 (cycle 3888) of subscribers 49 and 51, first in cycle 889
    %Error: cfe_log_table.sv:180: Assertion failed in cfe_tb.dut.u_log.u_table.a_bypass_word: 'assert' failed.

Every probe of ``output_skip`` beside the unselected result takes 15
cycles there, and the two alone take 14. ``output_rate`` finds 1,000 idle
cycles in the window of 3,001, one in two. In ``shift_start``,
``a_bypass_word`` fires two edges after the first edge with ``scan_en``
high, in both rounds. On the project's simulator, which goes on,
``a_credit_flag`` then fires in every enabled subscriber until the reset
acts. At the log alone ``a_bypass_word`` fires with the shift from n+1,
n+2 and n+3 for both keys, and ``a_fill_count`` with the shift from n+1.
On the RTL of commit 72123b2 the three runs pass on both simulators, and
``make sim-log-shift`` passes.

With the bench of these runs the sign-off simulator draws other stimulus
in ``config``, ``credit``, ``reset`` and ``random`` than with the bench
before them, on the same RTL of commit f295a74. ``config`` takes 7,085
cycles against 7,105, ``credit`` 9,030 against 8,973, ``reset`` 5,780
against 5,781, and ``random`` 3,811, 3,759 and 2,602 against 2,778, 5,878
and 2,599. All of them pass. The project's simulator gives the same
figures with both benches in all twelve runs, and the only new code that
those runs execute holds ``scan_en`` and ``scan_in`` at 0 and tests a flag
that stays clear. These are the runs that call the bench's generator more
than once in one expression (section 8), so the sign-off simulator's order
of those calls has likely changed with the size of the bench. This was not
traced further.

3.6 Bench list
--------------

The bench list of ``design.json``, ``designs/cfe_log.json`` and
``designs/cfe_reader.json`` holds the twelve runs of the following table,
which is the most that the sign-off command takes. Each test of section
3.5 is the second test of a run (section 1), after the test that it
follows most closely. ``output_skip`` repeats the uncontended probes of
``bypass`` with the reader's other lane reading the same update.
``output_rate`` checks the sharing of a reader's output among its lanes,
which ``lane_marker`` checks between a lane and the marker source.
``marker_wrap`` is the third test of that run and checks the arbiter's
choice of the next winner after a marker (section 7.7).
``shift_start`` ends each shift with a reset in mid-traffic, as ``reset``
does. ``skip_rate`` follows ``at_head``, whose last part checks the pick
order of a lane. The list of ``designs/cfe_reader_eco.json`` is the same.

Cycles are counted for each test from the start of its own power-on reset,
on the RTL of commit 22e5d23. They are from the runs of the list on the
project's simulator with seed 1 and from the bench item of ``signoff run
signoff/cfe_top.toml --only design,bench``. The same command on
``cfe_log.toml`` and ``cfe_reader.toml`` gave the same cycles. All three
passed both items, the design item with ``bench/runs: 12 runs (at most
12)``.

=================================  ===================  ===============
Plusargs                           Project's simulator  Sign-off
=================================  ===================  ===============
``+test=workload``                 8,178                8,178
``+test=bypass,output_skip,``      3,531, 693 and 547   3,531, 693 and
``output_hold``                                         547
``+test=at_head,skip_rate``        2,971 and 5,813      2,971 and 5,813
``+test=lane_marker,``             13,361, 2,938 and    13,361, 2,938 and
``output_rate,marker_wrap``        5,014                5,014
``+test=lap``                      87,526               87,526
``+test=clear_race``               32,048               32,048
``+test=config``                   7,105                7,082
``+test=credit``                   9,097                9,030
``+test=reset,shift_start``        5,732 and 1,973      5,780 and 1,973
``+test=random +seed=1``           2,912                3,528
``+test=random +seed=2``           7,226                6,703
``+test=random +seed=3``           2,491                2,414
=================================  ===================  ===============

The figures of ``skip_rate`` are from the RTL of commit 0d06ee1, in the
sign-off command's whole run of the reader on commit cd7522d. The
sign-off figures of ``output_hold`` and ``marker_wrap`` are from the
bench item of the top's partial run on run 115 (commit d5eb8db), the
first sign-off run with both in the list, and equal the project's
simulator's with seed 1, where ``lane_marker`` and ``output_rate`` keep
their cycles. Every run passes on both simulators, and each test of
section 3.5 passes alone on the project's simulator. Each first test takes the cycles that
its run of one test took before the test lists, on both simulators. On the
project's simulator the ``+trace`` output of ``bypass``, ``lane_marker``
and ``reset`` is the same line for line, and that of each second test is
the output of the test alone, shifted by the first test's cycles. The two
simulators differ in ``config``, ``credit``, ``reset`` and ``random`` for
the reason given in section 8.

A failed check in either test fails the run. A copy of the bench outside
the repository, whose ``output_skip`` expects 15 cycles, was run with
``+test=bypass,output_skip`` on the project's simulator and in the sign-off
bench item of a copy of the tree with that one run in its list. The run
passes ``bypass`` and then fails, with exit status 1 on the project's
simulator, and the sign-off run stops at the first failed check::

    test bypass: 0 checks failed
    BENCH FAIL cycle 3876 sub 63 pos 1 output skip: beside an unselected lane 0 result: record 14 cycles after the transfer in cycle 3862, expected 14

With the RTL of commit f295a74, from a file list outside the repository,
each run of two tests fails on the project's simulator in its second test
with the first line of section 3.5, at the same cycle counted from that
test's reset (``output_skip`` in cycle 346, ``output_rate`` in cycle 889,
``a_bypass_word`` at edge 636), and exits with 1. The sign-off bench item,
on a copy of the tree with that RTL and ``+test=reset,shift_start`` alone
in its list, stops the run at ``a_bypass_word`` two edges after the first
edge with ``scan_en`` high, as section 3.5 gives for that test alone. The
other two runs were
not tried there.

A second test repeats its results alone only while the reset before it
restores every state of the engine that the test can see. Records output
in the four cycles before that reset acts (E to E+3) are not checked, and
credit returns still due to the first test are not presented. Each test of
section 3.5 now runs in the sign-off list only after another test, never
from the power-on of the simulation.

4 Workload figures
==================

The workload run prints the figures of the following table. The 282856d
column (LANES = 2, before the log's return register) is from the sign-off
bench run at that revision, the one-lane column from the sign-off bench
run of the one-lane RTL, and the 4b8d371 column from the sign-off bench
run of section 8. Lane and reader rates are measured over the same
5,000-cycle window as the throughput. The lane rate is estimated at the
ports as the positions that each subscriber's records advance over, so it
leaves out slots read after a subscriber's last record before a lap.

==================================  ==================================================  =======  ========  =======
Figure                              Meaning                                             282856d  One lane  4b8d371
==================================  ==================================================  =======  ========  =======
updates_per_kcycle                  book updates taken per 1,000 cycles                 500      500       500
lane_slots_per_kcycle               mean over the 8 or 4 lanes, slots per 1,000 cycles  273      314       271
lane_slots_per_kcycle_min           slowest lane                                        174      252       156
reader_records_per_kcycle           mean over the 4 readers, records and markers        95       63        96
reader_records_per_kcycle_min       slowest reader                                      83       58        83
resync_markers                      markers in the whole run                            64       64        64
superseded_output_worst_cycles      oldest supersede at the time a record was output    12       11        13
cycles                              length of the run                                   8,178    8,178     8,178
==================================  ==================================================  =======  ========  =======

Other runs print the figures of the following table, from the same three
sign-off bench runs. The run ``lane_marker`` was named ``both_lanes`` at
282856d, and the one-lane bench ran its two-lane part only at LANES = 2.
The figures of the two-lane part count the 64-cycle windows in which all
four subscribers of a reader were behind: each reader's records per 1,000
such cycles (mean and slowest reader), the fewest records of one lane and
of one subscriber in a window, and the fewest windows in a reader. In
every such window each reader sent a record in every cycle, 32 from each
lane and 16 for each subscriber. The lane pair figures give the fewest
records of one subscriber of the pair in a 32-cycle window and the
number of windows checked. The figure
``lane_marker_conflict_cycles`` counts the cycles of the four readers in
which a lane record and a marker both waited, and
``lane_marker_records_per_kcycle`` gives the lane's records per 1,000 of
those cycles. The lane took 56 of the 116 cycles, because each reader has
29 of them and the markers take the odd one. The figure
``at_head_spaced_worst_cycles`` is the longest time from the transfer of
one of the 20 spaced updates of ``at_head`` to its record at the last of
the 64 subscribers.

==================  ==================================  ===========  =======  ========  =======
Run                 Figure                              Unit         282856d  One lane  4b8d371
==================  ==================================  ===========  =======  ========  =======
bypass              end_to_end_worst_cycles             cycles       13       14        14
bypass              superseded_output_worst_cycles      cycles       12       none      13
at_head             at_head_spaced_worst_cycles         cycles                          29
lane_marker         two_lane_records_per_kcycle         records      1,000    not run   1,000
lane_marker         two_lane_records_per_kcycle_min     records                         1,000
lane_marker         two_lane_lane_records_min           records                         32
lane_marker         two_lane_subscriber_records_min     records                         16
lane_marker         two_lane_windows_min                windows                         29
lane_marker         lane_pair_records_min               records                         16
lane_marker         lane_pair_windows                   windows                         8
lane_marker         lane_marker_conflict_cycles         cycles                116       116
lane_marker         lane_marker_records_per_kcycle      records               482       482
lane_marker         lone_backlog_worst_cycles           cycles       48       48        48
lap                 lap_slot_15_records                 subscribers  3        3         3
lap                 lap_slot_15_markers                 subscribers  13       13        13
lap                 lap_slot_15_after_reuse             subscribers  3        3         3
lap                 alias_burst_updates                 updates                         312
lap                 alias_burst_updates_per_kcycle      updates                         500
clear_race          fill_updates_per_kcycle             updates      500      500       500
clear_race          burst_updates                       updates      295      295       295
clear_race          burst_updates_per_kcycle            updates      500      500       500
clear_race          bank_burst_updates_per_kcycle       updates      500      500       500
clear_race          deep_burst_updates                  updates               292       292
clear_race          deep_burst_updates_per_kcycle       updates               500       500
clear_race          deep_bank6_burst_updates            updates                         291
clear_race          superseded_output_worst_cycles      cycles       none     none      none
==================  ==================================  ===========  =======  ========  =======

A blank entry is a figure that the bench did not print at that revision.
The figures of ``alias_burst`` are given in section 3.4.

The sign-off bench run of section 8, with the bench of this plan on the
RTL of commit 0569ea5, printed the figures of the 4b8d371 column in both
tables above, except for the ``lap`` figures of the following table.

==================================  ===========  =======
Figure                              Unit         0569ea5
==================================  ===========  =======
alias_burst_updates                 updates      532
alias_burst_updates_per_kcycle      updates      500
bound_burst_writes                  updates      292
bound_burst_misses                  updates      200
bound_burst_updates_per_kcycle      updates      501
cycles                              cycles       87,126
==================================  ===========  =======

The figure of 501 lies within the one transfer either way that the
throughput check allows over its window.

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

The checks added with the directed sequences of section 3 were made to
fail the same way, with 14 changes in a second private copy at RTL
revision 282856d, as the following table gives. In every case the first
failing line named the intended check, and the unchanged copy passed.
Several of them also failed on the mutants of section 7.

=====================  ===================================================  ============
Check                  Wrong expectation                                    Run
=====================  ===================================================  ============
uncontended latency    design figure taken as 12 cycles                     bypass
lone rate              48 records within 46 cycles                          both_lanes
credit, re-enable      a record expected before the return                  credit
superseded output      one superseded record expected from each sweeper     clear_race
                       and each auditor
marker position        head of cycle c−7                                    lap
marker rotation        lower subscriber expected first                      lap
late enable            first record 400 updates later                       lap
resync                 two markers expected                                 lap
marker first           record expected before the marker                    lap
hot key                two markers expected                                 lap
slot reuse             record expected 1,000 cycles after the reuse         lap
high positions         two records expected from one update                 lap
lap alias              one superseded record expected                       lap
=====================  ===================================================  ============

The run named ``both_lanes`` in the two tables above is now
``lane_marker``. The checks changed or added for one lane a reader were
made to fail the same way on the one-lane RTL, each by one edit of a copy
of the bench outside the repository, as the following table gives. The
order and share checks of lane against marker were also run against two
changes of the reader's output arbiter in a copy of the RTL outside the
repository: a pointer that never moves, so the lane always goes first,
and a marker granted in every cycle that it requests. The starvation
check was run on a copy of the RTL at LANES = 2. In every case the first
failing line named the intended check, and the unchanged bench passed.

======================  ===================================================  ============
Check                   Wrong expectation or changed RTL                     Run
======================  ===================================================  ============
uncontended latency     design figure taken as 13 cycles, and as 15          bypass
lane against marker     a marker taken as waiting from 2 cycles after its    lane_marker
                        return, which failed on a lane record after a lane
                        record in each reader's first cycle of conflict
lane against marker     output arbiter's pointer held, which failed on a     lane_marker
                        lane record after a lane record and on the lane
                        taking 156 of 156 cycles in each reader
lane against marker     marker granted whenever it requests, which failed    lane_marker
                        on a marker after a marker and on the lane taking
                        none of 15 cycles with both waiting in each reader
lane against marker     30 cycles with both waiting expected in a reader     lane_marker
lane against marker     161 backlog records expected, and two markers for    lane_marker
                        each lapped subscriber
lane starvation         64 records a lane per window, at LANES = 2           lane_marker
undelivered (window)    drain window of the backlog alone at one slot a      clear_race
                        cycle
======================  ===================================================  ============

The pick order check was seen to fail under mutant 91 of section 7.1, a
change of the RTL, and passed on the unchanged RTL.

The checks of the two-lane part and the lane pair sequence of
``lane_marker`` were made to fail on the RTL of commit 4b8d371, each by
one edit of a copy of the bench or of the RTL outside the repository, as
the following table gives. In every case the first failing line named
the intended check, at cycle 2,040 (the end of the first busy window)
for the two-lane part, and the unchanged bench passed.

======================  ===================================================  ============
Check                   Wrong expectation or changed RTL                     Run
======================  ===================================================  ============
two lanes               65 records expected in a 64-cycle window, which      lane_marker
                        failed on 64 in each reader
lane starvation         output arbiter's pointer held, so lane 0 wins every  lane_marker
                        conflict, which failed on lane 1 with no record in
                        the window
subscriber starvation   17 records expected of each subscriber, which        lane_marker
                        failed on 16 beside 32 of its lane
lane pair               issue arbiter of lane 0 in every reader loading its  lane_marker
                        pointer without an issue and not with one (the
                        reader's mutant 17 of section 7.4), which failed at
                        cycle 5,087 on one subscriber of the pair in each
                        reader with no record in the window
======================  ===================================================  ============

The sequences of the clear stage in ``lap`` were made to fail on copies
of the RTL of commit 0569ea5 outside the repository, each with one fault
put into ``cfe_log_clear.sv`` by hand and that file's assertions removed,
so that only the bench could report it. ``lap`` was run on each copy on
the project's simulator, with the bench of this plan and with the bench of
commit 0569ea5, before these sequences. The faults are given in the
following table. With the earlier bench every copy passed ``lap``, and
the copies with the miss write, the staged expiry removed and the lower
queue limit also passed ``clear_race``. The unchanged RTL passes.

======================  ===================================================  ======================================
Fault                   Change                                               First failing line, bench of this plan
======================  ===================================================  ======================================
no staged expiry        a staged clear never expires, neither as it enters   cycle 73,306, lost entry of update
                        the stage nor in it                                  32,788 (key 0x00B) at subscriber 17
expiry on staging       a clear that enters the stage in the cycle in which  cycle 73,299, lost entry of update
                        its slot is assigned does not expire                 32,788 (key 0x00B) at subscriber 17
expiry in the stage     a staged clear does not expire when its slot is      cycle 73,306, lost entry of update
                        assigned                                             32,801 (key 0x00C) at subscriber 17
write on a miss         the check writes valid 0 whether or not the header   cycle 73,274, lost entry of update
                        matches, and a miss still reads the next clear       32,771 (key 0x00E) at subscriber 17
queue limit             the input is held off above 18 valid entries         cycle 82,219, input rate, in the
                        instead of 20                                        misses of the bank-2 burst
======================  ===================================================  ======================================

In each of the first four the second detector, subscriber 50, fails the
same way two cycles later, and the lap alias check fails with 6 records
of 7. The lower queue limit stands for a queue sized by the clears that
write alone (18.3 entries), which the deep bank-4 burst of
``clear_race`` never passes. Under the miss write the misses still take
one cycle, so the input rate holds and only the lost entry shows it.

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

7 Mutants
=========

The mutant check of the sign-off command draws mutants over all modules
and, separately, over control logic. A mutant that the command proves
equivalent is left out of the count, and one that changes only a RAM's
idle pins, unused reads, order of words or scan mode is set aside and
redrawn. The draw over all modules needs 85% of its counted mutants
caught (26 of 30), and the control draw 70% (14 of 20). The check
replaces the partition by a mutated netlist that carries none of the
RTL's assertions, so a mutant is caught only by a check of the bench.
The draw follows each expression's own text, so a change of LANES keeps
most mutants of an earlier draw, under new numbers.

The current draws, on the RTL of commit 0569ea5 with the clear stage, are
given in section 7.5. Section 7.4 gives the draws on the two-lane RTL of
commit 4b8d371, section 7.1 those on the one-lane RTL, and sections 7.2
and 7.3 older draws at LANES = 2 before the one-lane change, whose lane
numbers also count eight lanes.

7.1 Draws on the one-lane RTL
-----------------------------

The latest mutant check of the log partition ``cfe_log``, on the one-lane
RTL, counted 26 caught and 4 survived in the draw over all modules, and
19 caught and 1 survived in the control draw. Its five survivors are
given in the following table, with what became of each. Each was applied
by hand to a copy of the RTL outside the repository and run through the
twelve runs on the project's simulator, with the bench of this plan.

======  ==========================================  ======================================================
Mutant  Change                                      Result
======  ==========================================  ======================================================
3       the reset value of lane 0's select flag     Survives. The lane register in S3 then loads during
        in group S3 is 1                            reset, but ``ret_valid`` rises only three cycles after
                                                    a grant, and the grant's select flag loads the
                                                    register again first.
15      the reset value of clear-queue entry 16's   Survives, for the reason given for mutant 14 in
        key has bit 1 set                           section 7.2.
27      clear-queue entry 20, as bank 4's last      Caught by ``lap``, which stops at its watchdog at
        entry, is linked on a bank-5 clear instead  cycle 90,001 with bank 4's detectors undelivered.
        of a bank-4 clear
31      bank 7's clear write ignores the header's   Survives. A clear reads slot P only while the slot
        valid bit and lap                           still holds the entry of position P. That entry is
                                                    valid, has the clear's lap and is cleared once.
90      entry 9, as bank 6's last entry, takes the  Caught by ``clear_race``, conflation bound of
        free index in every cycle without a bank-6  subscriber 10 at cycle 31,706.
        clear and keeps it on a bank-6 clear
======  ==========================================  ======================================================

Mutant 90 needs a bank-6 chain of at least 10 entries. ``clear_race``
therefore follows its deep bank-4 burst with a burst of the 291 keys
whose latest entries then lie in bank 6, which takes entries up to 19.
Bank 4's detectors also select bank 6's row and read both bursts'
targets afterwards. Under the mutant, entry 9 points at itself, and the
entries behind it in bank 6 are never cleared.

Mutant 27 needs 20 valid entries when a bank-4 clear arrives. The worst
burst of the *Spoonsful-CFE log partition* specification (section 5.3)
reaches 19. Its count leaves out keys last written a full turn of 32,768
positions back, whose 15-bit distance from W has wrapped. Their clears
enter the queue and read the bank although the key no longer matches.
The lap run therefore writes keys 0xC00 up to the bank-4 positions of
300 to 2,299 (outside 996 to 1,303) after its reset. After its lap alias
checks, it writes 2,048 positions with distinct keys at bank 4, then 312
updates of the key with the oldest bank-4 target, counting fresh and
aliased keys alike. This takes entry 20 at update 304 of that burst.
Four detectors select bank 4's row at limit 0 from fill position 600 and
must send no superseded record. On the one-lane RTL the burst was kept
short to avoid stopping the input. Without a limit, the burst ran to 532
updates and the queue passed its limit of 20 entries. The input then
stopped, and the bench failed on the input rate at update 321 of the
burst, in cycle 78,276 on the project's simulator. It was found by a
probe and led to the run ``alias_burst`` of section 3.4. The sign-off
simulator gave the same cycle count for the run (80,863), but the mutant
was not run on it.

Since commit 8b163a2 a clear that misses takes one cycle of its bank, and
the ``lap`` burst runs to its end at 532 updates. That burst no longer
builds a queue. On the RTL of commit 0569ea5 the probe of section 3.1
finds at most 2 valid entries in it, and at most 19 in the bursts of
``lap`` and ``clear_race``. A clear takes the lowest free entry, so
entries 19 to 23 are never used in these runs, and the state that caught
mutant 27 is no longer reached. A mutant confined to those entries cannot
be caught by these runs. The derived bound of 19.5 says the same of any
stimulus that keeps the input at its full rate, but that is reasoning,
not a proof.

Mutant 31 was also run on every bank at once, and mutant 3 on lane 0 of
every group.

The mutant check of the reader partition ``cfe_reader``, on the one-lane
RTL, left one survivor in each draw. The two are given in the following
table, with what became of each.

======  ==========================================  ======================================================
Mutant  Change                                      Result
======  ==========================================  ======================================================
91      the pointer of lane 0's issue arbiter       Caught by ``at_head``, pick order at cycle 2,971, with
        loads in every cycle, not only with a pick  the sequence described below.
17      the reset write of one entry of lane 0's    Survives. The table is read only for the buffer head
        subscriber table beside the result buffer   and for the entry's stale flag. The head is valid only
        goes to its neighbour, so that entry keeps  for an entry written since reset, and that write loads
        its subscriber through reset                the subscriber and the stale flag together. A restart
                                                    of the kept subscriber can set the stale flag of the
                                                    unwritten entry, but the write replaces it.
======  ==========================================  ======================================================

The issue arbiter's pointer loads with ``advance``, which is the lane's
issue and needs an eligible subscriber, so ``advance`` is low in every
cycle in which nothing is eligible. Under mutant 91 the pointer also
loads while ``advance`` is low, and with no request it loads zero. An
idle lane then searches from subscriber 0, not from the one after its
last pick. Before the sequence, all subscribers of a reader waited at the
head together. The last pick of each update was then the reader's
highest subscriber, after which the search starts at 0 either way.

``at_head`` now ends with a sequence that leaves the last pick in the
middle. In each reader every subscriber but 12 is disabled, and 12 alone
reads update c01, and its map does not select c05. The lane then idles for more
than 40 cycles while subscribers 2 and 14 are enabled at the head with
key c05 selected. Update c05 makes 2, 12 and 14 eligible in one cycle,
and the reader specification (section 3) gives 14 first. The three are
even, so they share lane 0 at LANES = 2 as well. On the unchanged RTL
subscriber 14's record leaves in cycle 2,945 and subscriber 2's in 2,946
in every reader. The mutant was applied by hand to the issue arbiter's
instance in a copy of the RTL outside the repository. ``at_head`` was run
on that copy on the project's simulator and on a build made as the
sign-off bench makes it. Both fail at cycle 2,971 with the following
line, which the project's simulator gives for all four readers and the
sign-off simulator for reader 0, where it stops::

    BENCH FAIL cycle 2971 sub 14 pos -1 pick order: reader 0: after a pick of 12, subscriber 2 served before 14 (cycles 2945 and 2947)

At LANES = 2 the same copy fails the same way on the project's simulator,
and the unchanged RTL passes. The reader's mutant item was then run once
with this bench, as ``signoff run signoff/cfe_reader.toml --only mutants``
in its own output folder. It caught 29 of 30 counted mutants in the draw
over all modules (mutants 7 and 10 set aside) and 20 of 20 in the control
draw. Mutant 91 was caught by ``at_head`` with the line above, and the
same line was also the first failure under mutants 2 and 31. Mutant 17
is the only survivor. No stimulus was found for it, and the reason in the
table is reasoning, not a proof. The command's proof did not settle it.

The sign-off run of the top on run 79, with every check but drc, passed
its mutant item with 28 of 30 caught in the draw over all modules (2 set
aside) and 18 of 20 in the control draw (2 proved equivalent). Its four
survivors, three in the log and one in reader 2, are given in the
following table. Each was run through the twelve runs on the mutated
netlist of that sign-off run, built with this bench as the mutant check
builds it.

======  ==========================================  ======================================================
Mutant  Change                                      Result
======  ==========================================  ======================================================
24      the reset write of clear-queue entry 19's   Survives, for the reason given for mutant 24 in
        key goes to entry 17, so entry 19's key     section 7.3.
        keeps its value through reset
29      ``insert`` held at 1 in the link term of    Survives, for the reason given for mutant 32 in
        clear-queue entry 8 as bank 3's last        section 7.3.
        entry, which then takes the free index
        whenever the candidate position names
        bank 3
96      the reset term of entry 2 of lane queue 1   Survives, for the reason given for mutants 104 and
        is inverted. The entry's own load follows   110 in section 7.3. The stale value does reach the
        the reset write and overrides it, so the    front position of the empty queue, which the log's
        entry only keeps its value through reset.   control registers in every cycle and the arbiters
                                                    take as a row. Both use it only with a grant or a
                                                    request of the front, and the front's request is
                                                    zero while the queue is empty.
103     bit 4 of the issue cursor that subscriber   Caught by ``credit``, lost entry of subscriber 43 at
        11 of reader 2 takes from its send cursor   cycle 9,584.
        at a restart is set
======  ==========================================  ======================================================

Under mutant 103 a restart at a send cursor with bit 4 clear resumes 16
positions further on, and the entries in between are passed over. Every
run of the bench passed under it before the restart sequence was added.
The ``credit`` run now ends with subscriber 43 reading a backlog of 32
distinct selected updates at limit 1, with its returns one cycle after
each record. Each record spends the credit, so the next entry reaches the
lane's buffer head without it and the subscriber restarts there. A probe
of the unchanged RTL saw one restart at each position from 607 to 637,
11 cycles apart. Under the mutant the restart at position 608 resumes at
624, and the model fails the record of position 624 for the lost entry of
update 608. With the simulator let run past that failure, the run's own
check of 32 records also fails, with 16.

No stimulus was found for mutants 24, 29 and 96, and the reasons of the
table argue that none exists. The sign-off command's proof did not settle
them, so they stay listed as survivors. The three were also run beside
the unchanged top in one simulation, from a copy of the bench outside
the repository that placed the sign-off run's unmutated top next to the
mutated netlist on the same inputs. ``in_ready``, ``scan_out`` and every
``recN_valid`` were compared in every cycle from the first cycle of
``in_ready``, and ``recN_sub`` and ``recN_data`` in every cycle after
the reader's first record, with or without valid, because the output
register holds its last word. No cycle of the twelve runs differed under
any of the three. The comparison was seen to fail under mutant 103 in
``credit`` from cycle 9,584.

Probes in the same runs show that the changed state is reached. Under
mutant 24, entry 19's key differs from the unchanged top's in most cycles
of every run, and entry 19 leads a bank's chain in 4 cycles each of
``lap`` and ``clear_race``, always with equal keys. Under mutant 29, the
link term is true without an insert in 14 cycles of ``clear_race``, and
entry 8's next pointer differs in 13 cycles, none of them with entry 8
first in its chain and followed by another entry. Under mutant 96, the
entries of lane queue 1 differ in every run, entry 2 in up to 72,340
cycles of ``lap``, but never while the entry is filled. These results
come from the twelve runs. The reasons of the table are reasoning, not a
proof.

7.2 Draw at revision cd2d7e9
----------------------------

The sign-off run of the bench, coverage and mutant checks at revision
cd2d7e9 (RTL as at 282856d) gave the results of the following table.

=======  =======  ======  ==========  =========  ========  ====================
Draw     Counted  Caught  Equivalent  Set aside  Survived  Result
=======  =======  ======  ==========  =========  ========  ====================
all      30       25      2           3          5         83.3%, below the bar
control  20       17      0           3          3         85.0%, passes
=======  =======  ======  ==========  =========  ========  ====================

The mutant check therefore stays open. The five survivors of the draw over
all modules are given in the following table. No legal stimulus at the
ports of ``cfe_top`` can tell any of them from the design, for the reason
given, and the command's proof did not settle them, so they stay listed as
survivors.

======  ==========================================  ======================================================
Mutant  Change                                      Reason it cannot be seen at a port
======  ==========================================  ======================================================
14      the reset value of clear-queue entry 16's   An entry's key is read only while the entry is first
        key has bit 1 set                           in a bank's chain, and an entry joins a chain only
                                                    through the insert that writes its key.
17      group S3 sets lane 4's select flag in       The lane's output register in S3 then loads in every
        every cycle                                 cycle, but in a cycle with ``ret_valid`` it still
                                                    holds the read of the lane's grant, and a reader
                                                    takes the record only with ``ret_valid``.
25      group S3's arbiter copy picks every front,  S3 then also loads a lane's output register while the
        whatever the fronts ranked before it name   lane waits behind an earlier-ranked front of another
                                                    slot on its bank, but the lane's own grant loads it
                                                    again before its ``ret_valid``.
28      clear-queue entry 20, as bank 4's last      Entry 20 is taken only while entries 0 to 19 all
        entry, is linked on a bank-5 clear instead  wait, and at most 19 clears wait at once (the worst
        of a bank-4 clear                           burst of the *Spoonsful-CFE log partition*
                                                    specification, section 5.3).
29      the entries of lane queue 5 keep their      A queue entry is read only where its fill bit is set,
        values through reset                        and a fill bit is set only by the push that writes the
                                                    entry or by a shift from an entry filled the same way.
======  ==========================================  ======================================================

Each of the five was applied by hand to a copy of the RTL outside the
repository, mutant 25 to every lane of S3 rather than to one. The copy
ran beside the unchanged top in one simulation, on the same inputs and
with assertions off. Its ``in_ready`` and every ``recN_valid``, and
``recN_sub`` and ``recN_data`` in a cycle with valid, were compared with
those of the unchanged top in every cycle of the twelve runs. No cycle
differed, and every run passed the bench's own checks. The comparison
was seen to fail on a deliberate error in one record bit of lane 4. Under
mutant 25 the grants of S3 differed from those of group H in 17,295
cycles of these runs, so the runs do reach the changed logic. A probe in
the same copy found at most 19 valid clear-queue entries, and entry 19 as
the highest taken, in the burst of every bank-4 key that closes
``clear_race``. These
results come from the twelve runs and are not a proof.

The simulator enables the RTL's concurrent assertions by default, and
with the bench's build flags mutant 25 fails ``a_arbiter_copies_agree``
within the first 1,000 cycles of the workload run. The mutant check
cannot see that failure, because its netlist has no assertions.

The three survivors of the control draw were not examined for this plan.
Mutant 90 inverts the insert term of one chain link of the clear queue,
and mutants 94 and 112 hold the clock gate of one lane output register
open out of reset (S2 lane 0 and H lane 6).

7.3 Earlier draw
----------------

The runs of the following table were made with an earlier draw of the
sign-off command, on RTL revision 8343f0b (the bench before this plan's
directed checks) and on RTL revision 282856d with them, each in its own
output folder. In that draw the RTL changes between the two runs, which
are confined to ``cfe_top``'s input and configuration registers, replaced
one set-aside mutant in ``cfe_reader_lane`` by the clear queue's mutant
24. The current command draws another set at revision 282856d, so the
mutant numbers of this section do not match those of section 7.2.

====================  ===============  ===============  ==================================
Draw                  8343f0b, before  282856d, after   Caught by the new checks
====================  ===============  ===============  ==================================
all                   23 of 30, 76.7%  28 of 30, 93.3%  4, 28 (``clear_race`` auditors),
                                                        5 (lone rate), 8, 27 (marker
                                                        rotation), 12 (uncontended latency)
control               15 of 20, 75%    18 of 20, 90%    94 (``clear_race`` sweepers), 100
                                                        (positions above 16,384), 108
                                                        (``clear_race`` auditors)
====================  ===============  ===============  ==================================

The mutants killed by the new checks break the following behaviour.

- 4, 28 and 108 leave a clear-queue entry unlinked from its bank's chain
  (the chain pointer of the wrong bank, no link at all, or no link in bank
  1). The chain then follows a stale pointer, and a clear is lost when the
  stale walk ends before it reaches the waiting entry. A subscriber that
  reads the target afterwards sends a superseded entry. Mutant 108
  survived until bank 1's burst was moved to follow the deep bank-3 burst
  and lengthened from 60 to 90 updates. A probe of the design showed that
  most of bank 1's links had rewritten a pointer with the value it already
  held.
- 94 loads entry 16's next pointer in every cycle, which only matters when
  the queue holds 17 entries, so only the worst bank-3 burst reaches it.
- 5 drops a subscriber's credit for the cycle after each record, so a
  subscriber alone in its reader restarts after every record instead of
  sending one a cycle.
- 8 and 27 freeze the marker arbiter's pointer or its masked search, so
  the lowest subscriber always wins and the rotation is lost.
- 12 lets lane 6's hold toggle while its queue is idle, which delays a
  request by one cycle on every other cycle.
- 100 holds bit 14 of one subscriber's issue cursor at 0, which shows only
  once positions pass 16,384.

The four survivors are given in the following table. None of them can
change a port, so they are listed as equivalent, not as caught. The
sign-off command's proof did not settle any of them within its time.

======  ==========================================  =====================================================
Mutant  Change                                      Reason it cannot be seen at a port
======  ==========================================  =====================================================
24      the reset write of clear-queue entry 19's   An entry's key is read only while the entry is first
        key goes to entry 17, so entry 19's key     in a bank's chain, and an entry joins a chain only
        keeps its value through reset               when it is inserted, which writes its key.
32      ``insert`` held at 1 in the chain link      Without an insert the link writes the free index into
        term, so the last entry of the last         the next pointer of a chain's last entry. That pointer
        candidate's bank takes the free index in    is read only once the entry has a successor, and the
        every cycle                                 insert that adds one writes the same free index.
104,    entry 2 of lane queue 1 or 7 keeps its      A queue entry is read only where its fill bit is set,
110     value through reset                         and a fill bit is set only by the push that writes the
                                                    entry, or by a shift from an entry filled the same
                                                    way. The front's bank is a separate register with its
                                                    own reset.
======  ==========================================  =====================================================

7.4 Draws on the two-lane bench
-------------------------------

The mutant item of each level was run as ``signoff run
signoff/NAME.toml --only mutants`` on 24 December 2026, each run with its
own output folder under the verification build folder
``/var/cache/wt-tb-build``. Each level was run on the bench with the
two-lane checks of section 3 (commit 5052788) and again with the lane
pair sequence below (commit 928fce4). The top's first run was made on the
bench of commit 4b8d371, before either. The mutant item needs only the
sources, so the top's runs ran in the verification tree without the
partitions' layouts. The results are given in the following table.
Counts are of the counted mutants, and the survivors after a semicolon
are those of the control draw.

==========  =======  ======================  ===============  ===============  ================
Level       Bench    Output folder           All modules      Control          Survivors
==========  =======  ======================  ===============  ===============  ================
cfe_reader  5052788  so_reader_mut_5052788   28 of 30, 93.3%  19 of 20, 95%    17, 20; 100
cfe_reader  928fce4  so_reader_mut_c3        29 of 30, 96.7%  19 of 20, 95%    20; 100
cfe_log     5052788  so_log_mut_5052788      26 of 30, 86.7%  20 of 20, 100%   5, 14, 25, 29
cfe_log     928fce4  so_log_mut_c3           26 of 30, 86.7%  20 of 20, 100%   5, 14, 25, 29
cfe_top     4b8d371  so_top_base             28 of 30, 93.3%  18 of 20, 90%    24, 31; 103, 109
cfe_top     928fce4  so_top_mut_c3           28 of 30, 93.3%  18 of 20, 90%    24, 31; 103, 109
==========  =======  ======================  ===============  ===============  ================

In the reader's draw over all modules mutant 2 was proved equivalent and
mutant 10 set aside. In the log's, mutants 1 and 31 were proved
equivalent, and 6 and 8 of the draw over all modules and 93 to 95 of the
control draw were set aside. In the top's, mutants 0 and 25 of the draw
over all modules and 91 and 99 of the control draw were proved
equivalent, and 7 and 17 were set aside. The reader and the log were
also run on the bench of commit 4b8d371 (``so_reader_base`` and
``so_log_base``) and gave the same counts and survivors as on commit
5052788.

The survivors are given in the following table. Every level passes its
bars with them.

======  ========  ==========================================  ======================================================
Level   Mutant    Change                                      Result
======  ========  ==========================================  ======================================================
reader  17        lane 0's issue arbiter loads its pointer    Caught by ``lane_marker`` at commit 928fce4, lane pair
                  in cycles without an issue and holds it     of subscriber 4 at cycle 5,087.
                  through an issue
reader  20        the reset write of one entry of lane 0's    Survives. Reason (a) below.
                  subscriber table goes to its neighbour, so
                  that entry keeps its subscriber
reader  100       entry 6 of lane 1's result buffer loses     Survives. Reason (b).
                  the reset term of its clock-gate enable,
                  so it keeps its contents through reset
log     5         the reset value of group S3's lane select   Survives. Reason (c).
                  flags is 1
log     14        the reset write of one clear-queue entry's  Survives. Reason (d).
                  key sets its bit 1
log     25        group S3's arbiter copy picks every front,  Survives. Reason (e).
                  whatever the fronts ranked before it name
log     29        the entries of lane queue 5 keep their      Survives. Reason (f).
                  values through reset
top     24        the reset write of one clear-queue entry's  Survives. Reason (d).
                  key goes to another entry
top     31        ``insert`` held at 1 in the clear queue's   Survives. Reason (g).
                  link term, so the last entry of the
                  candidate's bank takes the free index in
                  every cycle
top     103, 109  the entries of lane queues 1 and 7 keep     Survives. Reason (f).
                  their values through reset
======  ========  ==========================================  ======================================================

With both lanes of a reader busy, each lane takes every other output, so
its result buffer fills and it stalls in every other cycle. Under the
reader's mutant 17 the issue pointer then moves at each stall instead of
each issue, the two subscribers of a lane still alternate, and the
two-lane part of ``lane_marker`` passed. The run now also has a lane pair
sequence. Subscribers 4 and 10 of each reader, both on lane 0 and alone
in their reader, read 200 distinct selected updates at limit 255 with
returns one cycle after each record. The lane then issues in every cycle
and never stalls, and each of the pair must send at least 14 records in
every 32-cycle window in which both have at least 64 entries left. On
the unchanged RTL each sends exactly 16 in each of 8 such windows. Under
the mutant the subscriber first picked keeps the lane, and the sign-off
run of the mutant stops with the following line::

    BENCH FAIL cycle 5087 sub 4 pos -1 lane pair: 0 records in 32 cycles with a lane partner behind

The same mutant, applied by hand to lane 0 of every reader in a copy of
the RTL outside the repository, fails the same check at the same cycle
on the project's simulator in all four readers.

No stimulus was found for the other survivors. None of them can change a
port of ``cfe_top``, for the reasons below, and the command's proof did
not settle them within its time, so they stay listed as survivors. The
reasons are reasoning, not proof. The comparison runs of section 7.1,
with a mutant beside the unchanged top, were not repeated at LANES = 2.

(a) The subscriber table beside a lane's result buffer is read for the
buffer head and, through the restart lines, to set an entry's stale
flag. Every use of the head needs a non-empty buffer, and after reset the
head reaches an entry only after the tail has written it, which loads
the subscriber and the stale flag together. A restart of the kept
subscriber can set the stale flag of the unwritten entry, but that write
replaces it.

(b) The entry is read only as the head of a non-empty buffer, and after
reset the head reaches entry 6 only after the tail has written it. The
entry's map bit has its own reset and clock.

(c) The lane registers of S3 then load during reset, and their return
registers copy them, but ``ret_valid`` is low. A lane's first grant
loads its lane register in the next cycle and the return register one
cycle later, together with the grant's ``ret_valid``.

(d) An entry's key is read only while the entry is first in a bank's
chain. The chains are empty after reset, and an entry joins a chain only
through the insert that writes its key.

(e) S3 then also loads a lane's register while the lane's front waits
behind an earlier-ranked front of another slot on its bank. The bank's
row comes from its first-ranked front, which is always picked, so the
macro access is unchanged. The lane's own grant loads the lane register
in the next cycle, and the return register takes that value one cycle
later, when ``ret_valid`` is set for it. A wrong load in the cycle after
the grant's load reaches the lane register at the same edge at which the
return register takes the right value. The RTL's assertion
``a_arbiter_copies_agree`` compares S3's copy with group H's, but the
mutant check's netlist carries no assertions.

(f) A queue entry is read only where its fill bit is set, and a fill bit
is set only by the push that writes the entry or by a shift from an
entry filled the same way. A kept value can reach the front position of
an empty queue, which the control registers in every cycle and the
arbiters take as a row, but both use it only with a grant or a request
of the front, and the front's request register is zero while the queue
is empty.

(g) Without an insert, the link term writes the free index into the next
pointer of the last entry of the bank that the clear candidate names.
That pointer is read only when the entry leaves as the first of a chain
with a successor. The insert that adds the successor writes its own free
index there in the same cycle, and once the entry has a successor it is
no longer last, so no later link without an insert reaches it.

7.5 Draws on the clear stage
----------------------------

The mutant items of the log and the top were run on the RTL of commit
0569ea5 as ``signoff run signoff/NAME.toml --only
bench,coverage,mutants`` on 24 December 2026, each run in its own output
folder under ``/var/cache/wt-tb-build``. The first runs used the bench of
commit 0186297, with the whole bank-4 burst, the bank-2 burst and the
sequences of the clear stage in ``lap``. Each survivor was then applied by
hand to a copy of the RTL and run, and the bench gained the bank-2
detectors (commit 631131c) and the closing burst on every bank (commit
ee105c1). The last runs used the bench of commit ee105c1. The results
are given in the following table. Counts are of the counted mutants, and
the survivors after a semicolon are those of the control draw.

==========  =======  ======================  ===============  ===============  ====================
Level       Bench    Output folder           All modules      Control          Survivors
==========  =======  ======================  ===============  ===============  ====================
cfe_log     0186297  so_log2                 25 of 30, 83.3%  20 of 20, 100%   0, 5, 16, 18, 32
cfe_log     631131c  so_log3                 26 of 30, 86.7%  20 of 20, 100%   5, 16, 18, 32
cfe_log     ee105c1  so_log4                 26 of 30, 86.7%  20 of 20, 100%   5, 16, 18, 32
cfe_top     0186297  so_top2                 28 of 30, 93.3%  17 of 20, 85%    25, 26; 104, 108, 110
cfe_top     ee105c1  so_top4                 29 of 30, 96.7%  17 of 20, 85%    26; 104, 108, 110
==========  =======  ======================  ===============  ===============  ====================

The log's draw over all modules at commit 0186297 was below its bar of
85%, and the sign-off item failed. In the log's draws mutants 1, 14 and
28 of the draw over all modules and 90 and 110 of the control draw were
proved equivalent, and 6, 8, 94, 96 and 98 were set aside. In the top's,
mutants 0 and 28 and 91, 93 and 100 were proved equivalent, and 7, 17 and
24 were set aside. The top's first run (``so_top2``) passed its bars with
mutant 25 surviving. Every level passes its bars at commit ee105c1.

The survivors are given in the following table.

======  ========  ==========================================  ======================================================
Level   Mutant    Change                                      Result
======  ========  ==========================================  ======================================================
log     0         entry 7 of the clear queue is not selected  Caught by ``lap`` at commit 631131c, conflation bound
                  when it heads bank 2's chain, so its clear  of subscriber 26 at cycle 83,575.
                  is lost and the chain moves on without it
log     5         the reset value of group S3's lane select   Survives. Reason (c) of section 7.4.
                  flags is 1
log     16        the reset write of one clear-queue entry's  Survives. Reason (d) of section 7.4.
                  key sets its bit 1
log     18        one bank's stage valid bits lose their      Survives. Reason (h) below.
                  reset and keep their values through reset
log     32        group S3's arbiter copy picks every front,  Survives. Reason (e) of section 7.4.
                  whatever the fronts ranked before it name
top     25        bank 3's older-stage pointer loads 1 at     Caught by ``lap`` at commit ee105c1, undelivered
                  every read or drop instead of toggling      entry of subscriber 9 at cycle 95,426, in the
                                                              sign-off run and on a copy of the RTL with the
                                                              change put in by hand.
top     26        the reset write of one clear-queue entry's  Survives. Reason (d) of section 7.4.
                  key goes to another entry
top     104, 110  the entries of lane queues 1 and 7 keep     Survives. Reason (f) of section 7.4.
                  their values through reset
top     108       the link of one clear-queue entry as the    Survives. Reason (i) below.
                  last of bank 1's chain is never written
======  ========  ==========================================  ======================================================

Under mutant 0, entry 7 is used only while seven other entries are
valid, which the bank-2 burst of ``lap`` reaches, but before commit
631131c no subscriber read that burst's targets. The four detectors of
the bound burst wait in front of them. The mutant, applied by hand to a
copy of the RTL, sends them superseded records, the first of position
34,282, and with the bench of commit 0186297 the same copy passes
``lap``.

Under mutant 25, an entry that is staged in slot 0 while slot 1 waits is
never read again, because the pointer stays at slot 1. It holds the
bank's busy register until its slot is assigned again, so the lanes
cannot read bank 3 until then, and its target is overwritten at that
point, so no superseded record can leave. The bursts of the bench take
the oldest targets first, whose slots are assigned again within a few
updates. A probe of bank 3's busy register in ``clear_race`` found the
same spans with and without the mutant. The closing burst of ``lap``
targets entries written less than 400 positions back and then stops the
input, so a stuck clear keeps bank 3 from the lanes to the end of the
run, and the drain fails. The same change applied to bank 2 passes
``lap``, and why no clear is stuck in bank 2's stage at the end was not
examined. That a clear is stuck in bank 3 at the end rests on this one
run.

The reasons of the following paragraphs are reasoning, not proof, and
the command's proof did not settle the mutants.

(h) The stage's row, lap and key registers keep their reset, so a valid
bit that survives reset stages a clear of row 0 with lap 0 and key 0.
It is read and checked in the cycles after reset, while the table is
cleared and before any append. A write that it makes reaches the header
of slot b, which the append of position b rewrites before any lane can
read that slot.

(i) The mutated term is that of entry 6 alone, since the netlist compares
the chain's last index with 6. The link is written when a bank-1 clear
arrives while entry 6 is the last entry of bank 1's chain, not yet
staged, which needs seven valid entries and a bank-1 queue deeper than
its two-entry stage. A probe of the twelve runs counted 68 links in bank
1 in ``clear_race`` and 4 in ``lap``, none of them behind entry 6. The
mutant is therefore not reached. A copy of the bench outside the
repository ended ``clear_race`` with a burst of every key whose latest
entry lay in bank 1 (291 updates), read by four detectors of their own.
It linked behind entry 6 in 17 cycles and passed, and the mutant, applied
by hand to a copy of the RTL, passed it as well. A link left unwritten
keeps the pointer of entry 6's last link, which names the right successor
whenever the free entries come round in the same order. That was not
probed. The sequence was not kept, and the mutant stays open (section 8).

7.6 The reader's draw on commit cd7522d
---------------------------------------

The mutant item of the reader partition ``cfe_reader`` ran on the RTL of
commit cd7522d in a whole run of the sign-off command and passed its bars.
One mutant of the draw over all modules and two of the control draw
survived. Each was put by hand into a copy of the RTL outside the
repository and run on the project's simulator with seed 1, and the
outcome is given in the following table. The reader's whole run on
commit 5bfae1b, whose bench item runs ``output_hold``, drew the same
mutants, caught mutant 105 and read 96.7% and 95%, with survivors 21
and 99.

======  ==========================================  ======================================================
Mutant  Change                                      Result
======  ==========================================  ======================================================
21      the reset write of one entry of lane 0's    Survives. The reason given for mutant 17 in section
        subscriber table beside the result buffer   7.1, with the runs below.
        goes to its neighbour (index xor 1), so
        that entry keeps its subscriber through
        reset
99      entry 6 of lane 1's result buffer is not    Survives. Reason below.
        loaded by reset and keeps its value
        through reset
105     the output register's clock gate is         Caught by ``output_hold`` on a copy of the RTL with the
        enabled in every cycle, so with no request  change put in by hand, in cycle 327 of the test alone
        the register takes zeros instead of         and in cycle 4,551 of ``+test=bypass,output_skip,
        holding                                     output_hold``, and by the sign-off command's mutants
                                                    item in the reader's whole run on commit 5bfae1b.
======  ==========================================  ======================================================

Synthesis gives the subscriber table two write cells per entry, one for
the reset write of zero and one for the write of a returning result, so
mutant 21 is one of 16 cells. Moving the result write of any of the eight
entries to its neighbour fails ``workload`` with 175 to 338 failed checks,
the first a marker without a lap, a record out of order or a key that the
map does not select, between cycles 789 and 825. Mutant 21 is therefore
one of the eight reset writes. With the reset write of any one entry
moved, the copy passes ``workload``,
``+test=bypass,output_skip,output_hold``, ``+test=reset,shift_start``,
``config``, ``random`` with seed 2 (which
resets in mid-traffic) and the four-state reset run. For entries 0 to 2
the other runs of the list pass as well. An entry's subscriber is read
only at the buffer head, where it counts while the buffer holds that
entry, and for its stale flag, which the write of the entry replaces
together with the subscriber. The *Spoonsful-CFE reader partition*
specification, section 5, gives "A result takes its flag from the
in-flight record as it is written, so the head reads one flag", and the
*Spoonsful-CFE interface specification*, section 5, gives "Data registers
that are read only with a valid have no reset term."

Under mutant 99 the reset still clears the head, tail and count of lane
1's buffer. An entry is at a valid head only after the tail has written
it, and the tail reaches entry 6 only by writing entries 0 to 5 first, so
the value that entry 6 keeps through reset is never read. Section 5 of
the reader partition specification reads "Each lane buffers every result
in order in eight entries", and its section 14 enables each entry's clock
gate with reset "so that the gated flip-flops take their reset value".
The mutant breaks that second rule inside the partition, and no port can
see it.
The copy passes the twelve runs of the list, with ``output_hold`` in the
second, and the four-state reset run.

Mutant 105 changes ports that the interface specification leaves open.
It gives ``recN_sub`` and ``recN_data`` no value while ``recN_valid`` is
low, and the top connects the reader's output register straight to them.
The reader partition specification, section 7, does fix them: "The
register loads in every cycle with a request, with zeros when no request
takes part (``rec_valid`` then stays low), and holds its value
otherwise." ``output_hold`` enables subscriber 18 alone, so no head and
no marker requests the output between its six records, and it requires
``rec1_sub`` and ``rec1_data`` to keep each record until the next one.
On the unchanged RTL the six records leave in cycles 326 to 481 and are
held through 166 idle cycles. With the mutant each record is followed by
zeros, and the first of six failures is the following::

    BENCH FAIL cycle 327 sub 18 pos 1 output hold: rec1 changed with rec1_valid low, 1 cycles after the record of cycle 326: sub 0 pos 0 key 000, was sub 2 pos 1 key 30e

The run's checks of the record count and the idle cycles were seen to
fail on a copy of the bench outside the repository that gives subscriber
18 limit 0. The cycles of ``output_hold`` are from the project's simulator
on the RTL of commit cd7522d. The sign-off simulator has not built the
bench with this test.

7.7 The top's draw on commit 1f6be8f
------------------------------------

The mutant item of the top ``cfe_top`` ran on the RTL of commit 1f6be8f
in the sign-off command and passed its bars. Mutant 9 of the draw over
all modules is new, and the other survivors are those of section 7.5.
On run 115 (commit d5eb8db), whose bench item runs ``marker_wrap``, the
same item caught mutant 9 there and read 96.7% of the draw over all
modules and 85% of the control draw, with survivors 26, 104, 108 and 110.
Mutant 9 was put by hand into copies of the RTL outside the repository
and run on the project's simulator with seed 1, and the outcome is given
in the following table.

======  ==========================================  ======================================================
Mutant  Change                                      Result
======  ==========================================  ======================================================
9       bit 0 of the constant 1 in the fallback of  Caught by ``marker_wrap`` on four copies of the RTL,
        the output round-robin is inverted in one   one for each result, with the change put in by hand,
        of the four results of reader 0, which      and by the sign-off command's mutants item on run
        then grants nothing when no requester lies  115, through ``lane_marker,output_rate,marker_wrap``.
        at or above the pointer
26      the reset write of one clear-queue entry's  Survives. Reason (d) of section 7.4.
        key goes to another entry
104,    the entries of lane queues 1 and 7 keep     Survives. Reason (f) of section 7.4.
110     their values through reset
108     the link of one clear-queue entry as the    Survives. Reason (i) of section 7.5.
        last of bank 1's chain is never written
======  ==========================================  ======================================================

The output arbiter of a reader resolves its round-robin once for each
value of the two lanes' late map bits (lane 1, lane 0), and the bits
select one of the four results. A lane that is idle or whose head is
settled gives bit 1, and only a fresh head whose bit is 0 gives 0. The
fallback, the first requester of all, is needed whenever no requester
lies at or above the pointer, which after a marker's grant is every
requester. The draw does not say which of the four results carries the
mutant, so each was mutated in a copy of its own. In result 00 the lane
requests are masked out, and the fallback matters only for a marker that
asks for the output while both lanes skip fresh unselected heads. Two
markers with the lanes idle go through result 11.

``marker_wrap`` laps subscribers 8 to 11 of reader 0 at limit 0 and
lets out their markers one at a time with a limit of 1, each due 5
cycles after its limit (*Spoonsful-CFE reader partition* specification,
section 12). The second marker asks for the output while subscribers 2
and 3 scan a backlog of 100 unselected entries on both lanes, one slot a
cycle. Then an update selected only by 2, one selected only by 3 and one
selected by both follow, the last two each after a marker, with every
record due 14 cycles after its transfer (lane 1's a cycle later in the
last). A probe of the unchanged RTL saw the second marker granted in
cycle 4,785 with both lanes' heads fresh and unselected and the pointer
at 0, and each later case in the result it was built for. On that RTL,
in the test alone, the markers leave in cycles 4,747, 4,786, 4,907 and
4,928 and the records in 4,901, 4,922, 4,943 and 4,944, each in its due
cycle. The test passes alone and as the third test of
``+test=lane_marker,output_rate,marker_wrap``.

With the design's assertions dropped from the build, as in the mutant
check's netlist, the four copies fail with the following first lines, in
the order 00, 01, 10 and 11::

    BENCH FAIL cycle 4826 sub 9 pos -1 marker wrap: marker not output by cycle 4826, limit in cycle 4781, due in cycle 4786
    BENCH FAIL cycle 4902 sub 2 pos 2165 marker wrap: record 15 cycles after the transfer in cycle 4887, due after 14
    BENCH FAIL cycle 4923 sub 3 pos 2166 marker wrap: record 15 cycles after the transfer in cycle 4908, due after 14
    BENCH FAIL cycle 4984 sub 2 pos 2167 marker wrap: record not output by cycle 4984, transfer in cycle 4929, due in cycle 4943

Under result 00 the marker waits until lane 0 ends its scan and leaves
in cycle 4,860. Under 01 and 10 the record loses one cycle, because the
other lane's unselected head leaves in that cycle and the record is then
granted through result 11. Under 11 both records stay at their heads to
the end of the run, which fails 8 checks, among them the order and count
on ``rec0`` and the drain. The copies for 00, 01 and 10 fail in the same
way in the third test of ``+test=lane_marker,output_rate,marker_wrap``,
at the same cycles counted from its reset. With the assertions built in,
``a_slot_used`` fires in each copy before the bench's line. The check of
one marker for each lapped subscriber was seen to fail on a copy of the
bench that leaves out the limit of subscriber 11.

With the assertions dropped, the copies for 00, 01 and 10 pass the
twelve runs of the list as it was before ``marker_wrap`` joined it. The
copy for 11 fails ``lane_marker`` in cycle 2,040 with reader 0's
two-lane check (0 records in 64 cycles with both lanes busy), and that
run then stops at its time limit before ``marker_wrap``. The surviving
mutant is therefore likely in one of the first three results, but that
is reasoning from these runs, not from the draw.

The bench cannot see the late bits, so each phase reaches its result
only with the lanes' present timing, which the probe above showed. A
change of that timing can leave a phase passing without reaching its
result, as for the clear-stage sequences of ``lap``.

8 Results
=========

The results on the RTL of commit 0569ea5 (LANES = 2, with the clear stage)
are given in the following table, from the bench item of ``signoff run
signoff/cfe_log.toml --only bench,coverage,mutants`` on the bench of
commit ee105c1, run on 24 December 2026 with its output in its own folder
(``so_log4``). Times are the simulator's own CPU seconds of each run of
the sign-off bench stage's build (one thread, with the RTL's assertions
enabled). The twelve runs take 13.3 s against the limit of 40 s, and the
bench stage took 113 s with its build, while another sign-off run shared
the machine. The bench item of the top's run (``so_top4``) passed as
well. On the RTL of commit 4b8d371, with the bench before the clear-stage
sequences, the twelve runs took 13.2 s, ``lap`` 5.4 s of it.

=========================  ======  =======  ================================
Run                        Result  Seconds  Note
=========================  ======  =======  ================================
workload                   pass    0.52
bypass                     pass    0.19     worst probe 14 cycles
at_head                    pass    0.16     2,971 cycles, pick order in
                                            all four readers
lane_marker                pass    0.81     one record a cycle from every
                                            reader with both lanes busy,
                                            16 of 32 to each of a lane
                                            pair, 116 cycles of lane
                                            against marker
lap                        pass    6.26     87,126 cycles, the whole bank-4
                                            burst (532) and the bank-2
                                            burst (292 and 200 misses) at
                                            the full rate
clear_race                 pass    2.45     31,098 cycles, no superseded
                                            record output
config                     pass    0.41
credit                     pass    1.35     8,973 cycles, 31 restarts of
                                            subscriber 43 on spent credit
reset                      pass    0.51
random seed 1              pass    0.17
random seed 2              pass    0.32
random seed 3              pass    0.18
=========================  ======  =======  ================================

Every run also passes on the project's simulator with its seed set to 1,
and so does ``alias_burst``, which is not in the sign-off list (section
3.4). These results are from the twelve runs of one test each, before the
tests of section 3.5 were appended to three of them. The runs of the
present list are given in section 3.6. No run of this plan fails on the
design. The following items are open.

- Mutants 5, 16, 18 and 32 of the log's draw and 26, 104 and 110 of the
  top's survive on the RTL of commit 0569ea5 (section 7.5), and 20 and
  100 of the reader's draws on that of commit 4b8d371 (section 7.4). The
  reasons given say that no stimulus at the ports can catch them, but
  they are not proved. The reader's mutant item was not run again,
  because commit 8b163a2 did not change the reader.
- Mutant 108 of the top's control draw, the link of entry 6 behind bank
  1's chain, survives. It is visible at the ports in principle, but no
  run reaches it, and the deep bank-1 burst that was tried did not catch
  it (section 7.5).
- Mutant 9 of the top's draw on commit 1f6be8f is caught by
  ``marker_wrap`` only on copies of the RTL with the change put in by
  hand. The sign-off command has not run the test, and which of the
  four results of reader 0 carries the drawn mutant is not known
  (section 7.7).
- Mutant 25 of the top's draw is caught only because a clear is stuck in
  bank 3's stage when the closing burst of ``lap`` ends, which rests on
  that one run. The same change on bank 2 passes the bench.
- The four-state run was not repeated for this plan. At revision 68f01a6
  it kept every control output known from E+4 but exited with 1, because
  concurrent assertions failed at edges 1 to 3 before the synchronized
  reset reached the partitions.
- In ``clear_race`` no superseded record is output at all, because lane
  reads of bank 3 wait behind the queued clears. Whether the clear of
  burst update 162 was really delayed past the append of update 163 is not
  visible at the ports. The 64-cycle bound is exercised in ``workload``
  and ``bypass``, whose worst superseded records leave 13 cycles after
  the superseding transfer. With one lane a reader ``bypass`` output no
  superseded record.
- The workload's lane rate estimate of 271 slots per 1,000 cycles a lane
  (156 on the slowest) is well below the one slot a cycle that the
  interface specification gives as a lane's maximum under full-rate input
  (section 4.5). The estimate is a lower bound, and no rate is a stated
  requirement, so the run does not fail on it.
- With all 64 subscribers on one position, every lane requests one slot
  and each lane has eight subscribers to serve for it. A spaced update of
  ``at_head`` reaches its last subscriber 29 cycles after its transfer,
  so the 70-cycle spacing of the first 20 updates leaves each one alone
  in the lanes. Only the last 20, at the full rate, overlap.
- The RTL's assertions, the lane-path and bypass ones among them, are off
  during the power-on reset of every run. The mutant check's netlists carry
  none of them, so a mutant that only an assertion detects counts as a
  survivor (mutant 25 of section 7.2).
- The sequences of the clear stage in ``lap`` reach their cases only
  with the clear pipeline's present timing, which a probe outside the
  repository showed (section 3.1). The bench checks the spacing of the
  late updates but not that a clear is staged or that a header read
  misses, so a change of that timing can leave a sequence passing without
  reaching its case.
- The bank-2 burst of ``lap`` takes the clear queue to 19 valid entries,
  against the derived 19.5 and the limit of 20, and the bench sees the
  depth only through the input rate. A copy of the RTL that holds the
  input off above 18 entries fails ``lap``, but one that does so above 19
  passes it.
- The uncontended latency and lone rate checks hold design figures (14
  cycles, one record a cycle) that the interface specification does not
  require. A change of the design's pipeline must update them.
- The lane against marker check cannot see a lane record waiting at the
  ports. It takes the lane to have one waiting in every cycle from its
  first record to its last, from the lone rate of one record a cycle.
  Each reader gives it 29 cycles of conflict with 15 markers, and a longer
  conflict would need another lap of 2,048 updates. The backlog is on lane
  0 and lane 1 is idle, so a conflict of both lanes and the marker source
  in one cycle is not checked.
- The drain windows of ``clear_race`` rest on a backlog counted from the
  model and a factor of two over one slot a cycle, not on a stated rate.
  A design that scanned at under half a slot a cycle while draining would
  fail them as undelivered.
- The project's simulator and the one that the sign-off command runs give
  different figures for the same run and seed. In the workload run at
  commit c0bc938 the project's simulator gives a lane rate of 287 slots
  per 1,000 cycles and a minimum of 199, against 273 and 174 from the
  sign-off command. On the one-lane RTL the lane rates are 376 and 314 in
  the same order, the minima 351 and 252, and the reader records 66 and
  63. On the RTL of 4b8d371 the lane rates are 291 and 271, the minima
  181 and 156, and the reader records 96 in both. The bench
  takes nothing from ``$urandom``, but it calls its own generator more
  than once in one expression, for example in the arguments of
  ``make_word`` in ``book``, and SystemVerilog leaves the order of those
  calls to the simulator. The sign-off command's simulator evaluates a
  call's arguments right to left and the project's left to right, as a
  short test shows. The two therefore draw different stimulus, and a run
  in the project's simulator does not repeat a sign-off run's figures.
  Which simulator gave each figure of the tables above was not recorded,
  apart from the CI figures, which are the sign-off command's, and the
  one-lane and 4b8d371 figures, which are the sign-off command's unless
  they are given as the project's simulator's.
