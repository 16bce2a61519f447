=================================
Spoonsful-CFE design review
=================================

1 Findings
==========

The plan was reviewed against the requirements before design work, by
working concrete cases through it. Each finding below was shown by a
failing case and fixed in the plan or, where noted, in the specification
that followed. Positions are 15 bits, four lap bits above an 11-bit slot.

The findings are given in the following table. The last column names the
test or run that covers each one, as listed in the verification plan.

====  ==========================================  ========  ============================================  ===============================
No.   Failing case                                Severity  Fix                                           Covered by
====  ==========================================  ========  ============================================  ===============================
R1    A subscriber exactly 2,048 behind reads     high      The log keeps a write position that advances  bench run ``lap``; log
      its slot in the cycles between the bank               at slot assignment, and the lapped compare    pipeline model
      write and the head's advance, and is sent             at each grant uses it.
      the new entry as the old one.
R2    A clear delayed behind a newer append of    high      The header stores the lap. A clear writes     bench run ``clear_race``; log
      its key, one lap later on the same slot,              valid = 0 only if valid, key and lap match,   pipeline model
      invalidates the newest entry.                         and is dropped if an append lands between
                                                            its read and write.
R3    A lane that loses bank arbitration has      high      Three-entry request queue per lane, a         bench run ``at_head``
      nowhere to keep its request.                          registered hold, only the oldest entry
                                                            competing, returns in order.
R4    Two lanes of one reader want the output     high      A result buffer per lane as deep as its       bench run ``lane_marker``
      in one cycle, and the loser replays.                  request window. A result that loses waits.
R5    Results in flight after a lap are sent      high      Each restart marks the subscriber's requests  bench run ``lap``; message
      after the resync marker.                              in flight and buffered results stale, and     model
                                                            stale results are dropped.
R6    The kit's macro models OR writes and start  high      The project's own macro models replace on     four-state reset run; bench
      unknown, so table clears have no effect.              write and are used in every simulation.       run ``bypass``
R7    Reset takes effect some edges after         medium    Reset is specified in cycles, with in_ready   bench run ``reset``
      ``rst_n`` falls, and input is accepted                and record valids low from a stated edge.
      and lost meanwhile.
R8    The crossbar returns exceed the routing     high      Returns without position (563 bits), write    log global route record under
      across the log.                                       data entering each group from the north, M6   runs/
                                                            straps at half density.
R9    Sparse M6 straps against the 0.8%           medium    M6 straps at half density, wider M5 over the  log IR estimate under runs/
      partition share of IR drop.                           header and table macros.
R10   A long clock trunk adds derate to every     medium    Trunk unbranched to the die centre, then a    flat timing at 666 and 694 ps
      log-to-reader path.                                   balanced tree. Returns closed at 666 ps.
R11   Bank ports left for lanes after appends     medium    Result buffers remove replay cost. Rates are  workload figures
      and clears.                                           stated.
R12   LANES = 3 does not fit the outline.         medium    The plan holds for LANES up to 2.             trial synthesis count
R13   Subscribers fall behind under sustained     medium    None. This is the conflation the engine is    workload resync count
      input.                                                for.
R14   Die area and SLVT share misstated.          low       Corrected figures.                            none beyond the runs
====  ==========================================  ========  ============================================  ===============================

2 Cases found after the plan
============================

A second reading of the plan against the requirements gave the cases in
the following table. Each held for the plan as written and was settled in
the specification.

====  ==========================================  ========  ============================================  ===============================
No.   Failing case                                Severity  Fix                                           Covered by
====  ==========================================  ========  ============================================  ===============================
C1    A subscriber at its limit is disabled and   high      Credit is an outstanding count kept through   bench run ``credit``
      enabled again, and its credit restarts at             disable and enable. A record is sent only
      the limit while egress still holds its                while the count is below the limit.
      records, so egress gets twice the limit.
C2    The previous entries of a burst of keys     high      Clears wait in a shared queue from which      bench run ``clear_race`` (bank
      all lie in bank 3. Each clear takes two               each bank takes its own oldest entry. Its     burst)
      bank operations, so 256 updates leave 16              depth is derived from the worst burst.
      clears with no storage.
C3    A lapped subscriber with no credit for      medium    One marker stays pending and further laps     bench run ``lap``; message
      its marker is lapped again, and the                   are ignored. The head when the marker is      model
      restart position is ambiguous.                        output is both its position and the new
                                                            cursor.
C4    The cursor of a subscriber at enable is     medium    Enable sets the cursor to the reader's head,  bench run ``config``
      not defined.                                          with no marker. Re-enable does the same.
====  ==========================================  ========  ============================================  ===============================

3 Changes to the plan
=====================

The plan's 4-bit restart number is replaced by a stale flag on each request
in flight and each buffered result. A number compared at the return can
wrap after 16 restarts while one request waits in the log, and the flag
cannot.

The specification fixes a subscriber to lane s mod LANES instead of letting
lanes pick any subscriber. A subscriber then never moves between lanes, so
its records stay in order without a drain, and the restart for the loss of
a lane never occurs. The cost is that one lane can idle while the other
has work, which lowers the reader's record rate only when the busy
subscribers share a lane. The workload reports each lane's slot rate.

4 Review cases
==============

The four cases of section 2 were each run as a directed sequence inside a
run of the sign-off bench, on the design as it stands at RTL revision
282856d. The figures come from the bench run recorded in the
*Spoonsful-CFE verification plan*, section 8. The outcomes are given in
the following table.

====  ======================================================  =======  ================================================
No.   Case                                                    Outcome  Test
====  ======================================================  =======  ================================================
C1    Re-enable while egress holds the limit's records        pass     run ``credit``, subscribers 0 and 17
C2    Worst bank-3 burst, 295 updates at the full rate        pass     run ``clear_race``, bank-3 burst and sweepers
C3    Marker without credit while lapped twice more           pass     run ``lap``, subscribers 4, 8 and 12 of each
                                                                       reader
C4    First enable after 1,000 and 3,000 updates, re-enable   pass     run ``lap``, subscribers 62 and 63
====  ======================================================  =======  ================================================

In C1 no record leaves between the re-enable and the next return, and the
model's credit check holds outstanding below the limit at every output. In
C2 the input keeps 500 updates per 1,000 cycles through the burst, every
key's newest entry is delivered, and the four subscribers that read the
burst's targets after it send no superseded entry. In C3 each subscriber
gets exactly one marker, whose position is the head of the cycle six before
it leaves, and then the next selected record. In C4 the subscriber gets no
marker and no entry transferred more than 9 cycles before the enable, and
receives the selected entries after it.

5 Review of the specification
=============================

The specification, the interface and the partitions' documents were read
once more against the RTL, case by case, after the RTL had been written.
The following table gives each fault that the reading could show, with
what became of it. Faults 5, 6, 7, 10 and 13 were wording of the
interface that a bench could not check exactly.

====  ==========================================  ============================================  ===============================
No.   Failing case                                Fix                                           Covered by
====  ==========================================  ============================================  ===============================
S1    A clear queued for slot s, whose slot is    Queued clears expire when their slot is       bench run ``clear_race``;
      taken again 16 laps later, matches the      reassigned, and a clear whose own update      ``clear_queued_lap_alias``
      new entry by key and lap bits and clears    overwrites its slot is dropped.               case of the log model
      it.
S2    The clear's start rule reads as allowed in  Open. The RTL starts a clear only when the    not covered
      the cycle in which a deferred append        bank is neither read nor deferred; whether
      writes the same bank.                       a start in the deferred write's cycle can
                                                  collide was not checked, and the wording
                                                  stands.
S3    The issue flag compared the cursor before   The flag compares the cursor after the        reader assertion
      the cycle's pick with the head, so a        cycle's pick; an assertion holds every        ``a_issue_behind_head``
      subscriber could request the head itself.   request between 1 and 2,049 behind the head.
S4    ``in_ready`` could rise from the reset      ``in_ready`` falls from the synchronized      four-state reset run;
      synchronizer's output before the engine's   reset two edges ahead of the rest.            bench run ``reset``
      registers left reset.
S5    A credit return's effect was given in       A return in cycle c frees an output from      bench run ``credit``
      words, not cycles.                          c+3 and meets every output up to c+2.
S6    The limit change's window was open ended.   The limit acts by cycle t+5.                  bench run ``config``
S7    The marker's position was described as      The position is the number of updates         bench run ``lap``
      the head, with no cycle.                    transferred up to D-6.
S8    A marker granted in the cycle of a map      The marker sets both cursors to the head      reader assertion
      write restart took the send cursor and      over a restart in the same cycle.             ``a_marker_sets_cursors``
      could read a lapped position again.
S9    The reader's latency table did not line     The table gives cycles -1 to 7 from the       reader specification,
      up with the log's return cycle.             request register.                             section 4
S10   The lap distance was given as "2,048 or     A subscriber is lapped when the head leads    bench run ``lap``
      more" in one place and "over 2,048" in      its send cursor by more than 2,048.
      another.
S11   A queued clear could wait past a lap with   Moot once clears expire by slot (S1).         bench run ``clear_race``
      no bound.
S12   The reader allowed LANES of 1 to 3, but     LANES is 1 or 2, and elaboration stops on     elaboration
      the log has two lane ports a reader.        any other value.
S13   Positions were not said to wrap.            Positions count modulo 32,768.                bench runs ``lap`` and
                                                                                                ``random``
====  ==========================================  ============================================  ===============================

6 Review of the return register
===============================

A return register on every lane return of the log was proposed after the
routed log missed setup on its far returns (run 50) and was reviewed
against the requirements and the revised plan before any layout. The
following table gives each fault that the review could show. Global
routes of the proposal, alone and with one lane a reader, followed
(*Log, routing at 694 ps*, section 8), and the proposal was not
adopted. The fixes below are those that adoption would need.

====  ==========================================  ============================================  ===============================
No.   Failing case                                Fix or reason                                 Covered by
====  ==========================================  ============================================  ===============================
P1    Each return still crosses every cut         Not adopted for two lanes a reader. Fewer     runs 54 to 58
      through the record groups once, before or   wires are needed, for example one lane a
      after its register, so about 3,500 nets     reader, which halves the lane returns at
      still cross each group over 2,760 M6        every cut.
      tracks (high).
P2    A far return split in two stages closes     To be placed and routed at 666 ps with the    runs 55 and 58 fence the far
      666 ps only with SLVT return registers at   read stage included before adoption.          registers at the centre
      their halfway points, and the SRAM read
      into the far lane output register (-405.1
      ps at sign-off) is not changed (high).
P3    The bench's end-to-end design figure stays  The figure becomes 14 with the change, and    bench run ``bypass`` on the
      at 13 cycles, so the bypass run fails at    the verification plan's figures with it.      change
      14 (medium).
P4    The reader's lane table counted from the    The table counts from the pick, as the lane   reader specification, sections
      request register's output, one cycle later  path of the design specification does. This   4 and 5
      than the RTL and the design specification   applies to the present design too.
      (low).
P5    The log's flip-flop and clock gate counts   The counts are updated with the change.       log specification, section 10
      (7,283 and 46) do not include the return
      registers (11,827 and 86 with them) (low).
P6    The return registers have no reset, so at   The interface states that ``ret_*`` data is   four-state reset run
      the first reset edge they take the output   defined only with ``ret_valid``, and the RTL
      registers' last words, and ``ret_*`` data   comment says the registers clear one edge
      shows pre-reset values for one cycle while  after the others.
      ``ret_valid`` is low (low).
====  ==========================================  ============================================  ===============================

7 Review of one lane a reader
=============================

One lane a reader together with the return register was proposed after
runs 56 to 59 (*Log, routing at 694 ps*, section 8) and was reviewed
against the requirements, the plan and run 59's routed database, which
was timed again at 666 ps for it. The following table gives each fault
that the review could show, with the fix that adoption would need. The
proposal was then adopted, and section 8 gives what became of each fault.

====  ==============================================  ========================================  ===========================
No.   Failing case                                    Fix or reason                             Covered by
====  ==============================================  ========================================  ===========================
L1    Run 59 has 617 failing ends at 694 ps (-74.7    Fence each group's far registers at its   run 59 and its timing
      ps). 230 of its 305 failing returns go to the   own halfway point, keep the queues near   report
      east lanes, whose far registers the fence       the centre, and state the misses by
      holds about 295 um from their pins, and 312     class.
      ends are lane queue registers, req_hold
      outputs, macro inputs and far lane output
      registers (high).
L2    Run 59 timed at 666 ps misses by 93.3 ps at     Close the base revision at 666 ps before  run 59 timed at 666 ps
      897 ends, and the worst request path is         adoption, moving the queue and hold
      already SLVT with x6 repeaters, so the clock-   registers or sharing the request budgets
      raise ECO cannot close it, while the lane path  again with the reader.
      has no cycle left for another register (high).
L3    67 of 71 failing macro inputs carry 27.6 to     Hold repair bounded by setup slack, or    run 59
      481.2 ps of hold buffers at the slow corner     those buffers removed.
      while keeping at least +36.4 ps of hold at the
      fast corner (medium).
L4    9 port registers (u_control.ret_valid and       Register the return flags beside each     run 59, clock arrivals
      ret_lapped, two queue holds) stand 41.2 to      lane's header return register, or
      55.9 ps late against 34.7 ps (medium).          balance that leaf.
L5    The bypass run measures 14 cycles against the   14 cycles in the specification, the       bench run bypass
      bench's figure of 13 (medium).                  interface and the bench (P3).
L6    The both_lanes run fails with one lane, so R4   The run is restated for one lane, with a  bench run lane_marker
      loses its test, and the conflict between a      lane against marker check, and kept as a
      lane head and the marker source is left         listed miss until then.
      without one (medium).
L7    The clear_race run fails as undelivered,        Windows derived from the one-lane scan    bench run clear_race
      because its drain windows (4,000 and 6,000      rate with a stated margin; with them
      cycles) assume two lanes (4,500 and 6,150       raised the run passed in a scratch copy.
      needed with one), so C2 loses its cover
      (medium).
L8    A one-lane reader fills 36% of its kept         The deviation and its derivation go into  run 60
      outline against 62%, and a 62% reader (about    the floorplan document, and the check
      120 by 95 um) would leave the log at about      reports use under its target.
      40%, so one partition misses its starting
      utilization, which the utilization check,
      judging only the ceiling, would not show
      (medium).
L9    The design would hold about 143,600 placed      The reason and the counts are recorded    runs 59 to 61
      cells and 56 macros against about 260,000 and   with the choice of LANES.
      64, and LANES would be chosen for routing, not
      by area (medium).
L10   The proposal quoted about 28,900 cells for the  The run's figures are quoted (log         run 59
      log, where run 59's synthesis gives 32,065 and  routing record, section 8).
      6,821 flip-flops (low).
L11   The return register takes the pre-reset word    As P6.                                    four-state reset run
      at the first reset edge and clears one edge
      later, against the RTL comment and the reset
      table (low).
L12   The flow changes (lane pins by side, the        Derive reader and edge from LANES, and    reading of the branch
      fence's lane test and height) are written for   update the documents with the change.
      four lanes, and the documents still describe
      two lanes a reader (low).
====  ==============================================  ========================================  ===========================

The review found no fault in the latency bounds (5 cycles to readable,
the lane path at exactly 8 cycles, the one-cycle bypass), the reader's
window (7 of 8 entries at the full rate), bank arbitration among four
lanes, the scan chains of every level, reset and the first cycle after
it, or the lane pins against the channels. With one lane a reader, the
workload run's readers scan 376 slots and send 66 records per 1,000
cycles each, against 574 and 96 with two lanes, with the same 64 resync
markers, and nine of the twelve bench runs pass.

8 Adoption of one lane a reader
===============================

One lane a reader with the return register was adopted in the RTL, the
flow, the testbench and the specification together, and carried through
runs 63 to 79 (*Runs*, table of runs, and *Log, routing at 694 ps*,
section 9). The following table gives the outcome for each fault of
section 7.

====  ==============================================  ===========================
No.   Outcome                                         Covered by
====  ==============================================  ===========================
L1    The far groups' and the header's return         runs 65 and 76
      registers of each lane stand in a box at the
      end of the centre's free band that faces the
      lane's pins, and the request queues in its
      middle. The routed log meets setup (+2.9 ps)
      with no router violation.
L2    The returns meet 666 ps. Flat timing at 666     flat timing check at 666 ps
      ps (runs 80 to 82, slow corner) keeps every     (runs 80 to 82); the log's
      path out of the log at +32.1 ps or more and     own timing at 666 ps
      the worst return at +63.5 ps, and in the
      log's own timing at 666 ps no return register
      misses. The returns' output ports miss their
      budgets scaled to 666 ps by up to 13.8 ps.
      The design still misses at 666 ps elsewhere
      (flat -18.6 ps inside a reader, on a map SRAM
      read into a subscriber's credit count). On
      the top of run 85 every path out of the log
      keeps +19.8 ps or more.
L3    No setup-failing end is left in the routed      run 76
      log, so no hold buffer stands on one. The
      hold buffers on macro inputs were not
      counted.
L4    The return flags get their last register in     sign-off clocks item of the
      the header group (``lane_valid`` and            log
      ``lane_lapped``), fenced with the header's
      return registers.
L5    The testbench's design figure is 14 cycles,     bench run ``bypass``
      as the specification gives.
L6    The run is restated for one lane as             bench run ``lane_marker``
      ``lane_marker``, with a check of the lane
      against the marker source. Its two-lane part
      runs only with two lanes.
L7    The drain windows are derived from the          bench run ``clear_race``
      busiest lane's backlog at one slot a cycle
      with a stated margin.
L8    Open. The reader keeps its outline, which the   utilization check;
      top's 5:1 strip and its 12 um channels fix,     signoff/pending
      and starts at about 34% against 62%.
L9    The counts and the reason are recorded with     specification, section 1
      the choice of LANES.
L10   The figures quoted are those of the runs        runs 63 to 79
      named.
L11   The lane and return registers have no reset     four-state reset run
      term, and ``ret_*`` data is defined only
      with ``ret_valid``, as the interface states.
L12   The lane pins and fences follow from the        run 76
      width of ``ret_valid``, and the documents
      describe one lane a reader.
====  ==============================================  ===========================

The runs also showed faults that section 7 did not. Each was fixed in
the change, and the following table gives them with the report that
showed each one.

====  ==============================================  ===========================
No.   Failing case and fix                            Shown by
====  ==============================================  ===========================
A1    The gated return registers were clocked up to   run 63, worst end
      87 ps after the mean arrival that the port      ``ret_type[7]`` at -232.8 ps
      budgets count from. The return register is
      ungated.
A2    Each group's reset register reached its 512     run 63, lane register ends
      lane register multiplexers through a            at -180.2 ps
      high-fanout tree. The lane registers have no
      reset term.
A3    The write data gates took their enables from    run 65, gate enables at
      the reset register as well, and missed the      -17.6 ps
      gate's early clock. The update input
      registers have no reset term.
A4    The request wire from the pins to the queues    run 63, queue ends at -125.9
      in the centre took more than the log's 60%.     ps; run 64, reader request
      The log takes 70% and the reader 28%.           outputs at -9.8 ps with 25%
A5    The hold output of the centre queues missed     run 69, ``req_hold[2]`` at
      with 55% in the log. The log takes 62%, and     -37.3 ps
      the reader, whose hold input had 80 ps to
      spare, 33%.
A6    The write data gate enables missed by 10 ps     run 67, ``u_fields_gate``
      from ``upd_valid``. The log's share of the      at -10.3 ps
      update input is 55%.
A7    The routed ECO timed the port budgets from      run 70, -0.9 ps in the ECO
      the placement estimate of the tree. The         and -25.3 ps at the end
      constraints are read again on extraction.
A8    The threshold swaps of the routed ECO took      run 66, reader hold -4.4 ps
      hold buffers to SLVT. A swapped cell on a
      path short of the hold margin goes back.
A9    The lapped compare's lap subtraction mapped     run 72, ``flag_lapped`` at
      to full-adder cells. The lap difference is      -165.9 ps at placement
      tested as equalities against the lap and its
      registered successor.
A10   The scan enable trees carry no slew in the      sign-off on runs 73 and 74,
      flow, which holds ``scan_en`` at a constant,    up to 458.4 ps against 320
      and sign-off read them over the slew limit.     ps
      The routed ECO repairs them with the case
      analysis taken off.
====  ==============================================  ===========================


9 Review of the two-lane log floorplan
======================================

With two lanes a reader again, the log's floorplan was changed from
columns to one row of record macros (*Floorplan*, section 3). Before any
run, the cut budget and two candidates, the row along the north edge (N)
and the row across the middle of the core (M), were reviewed against the
requirements alone. The following table gives each fault that the review
could show and what became of it. The runs are those of *Log floorplan at
two lanes*.

====  ==============================================  ========================================  ===========================
No.   Failing case                                    Fix or reason                             Covered by
====  ==============================================  ========================================  ===========================
F1    No arrangement reaches 70% of the M4 and M6     None in the outline. The header and       runs 87 to 91, cut table
      tracks under the header and table macros:       table are kept off the centre, which
      with the router's layer adjustments a cut       every return and the control cross, and
      under the header carries at least about 2,930   each group's multiplexers off the span
      nets on about 3,630 tracks (high).              of the header and table (quarter row).
F2    In N the north readers' lane pins (log y 107.1  None within N, which was run as the       run 87
      to 190.1) all face the record row, where only   plan's first choice and recorded.
      M6 runs: their 1,160 nets take 94.5% of the
      M6 tracks over the row, or 115% of the M5
      tracks over the end macros if they climb
      there (high).
F3    A pin channel of 2.18 um holds about 45 M5      Channels of 3.6 um without the strap      runs 88 to 91
      tracks for the 534 pins of a pair, and an M5    grid, the pairs back to back; the halo
      strap pair runs along each (medium).            takes the whole channel, so no row piece
                                                      is left there.
F4    In M the header stands under S1, so S1's        The header and table move to the north    runs 88, 89
      1,024 read bits and the header's multiplexers   edge (run 88); in the quarter row each
      share a strip of 7.8 um (high).                 stands over the corridor whose groups do
                                                      not use it for their multiplexers.
F5    The log starts at 53.0% against 56%, since      Kept: the strip's 5:1 outline and its     signoff/pending
      the strip fixes its width and the row its       die-area goal fix the outline, and the
      height (medium).                                log is bound by wire. Listed as a miss.
F6    The return register's position and the cycle    Return and request classes are read at    runs 90, 91; flat timing at
      count of both latency bounds are not stated;    each global route and at 666.7 ps on      666.7 ps
      the ECO cannot close a side's 2,252 returns     the routed log.
      (medium).
F7    The drop of the row's 80 mW is not planned      The log's own drop item at sign-off and   sign-off ``ir``
      (medium).                                       the top's own check, as before.
F8    The return is 565 bits and the group gap        Not a fault: a return carries no lap      not needed
      2.18 um (low).                                  bits (512 + 32 + 12 + 4 + 3 = 563).
                                                      The gap figure was corrected.
====  ==============================================  ========================================  ===========================

10 Review of the log's clock feed
=================================

The top's tree builder balanced each partition's clock pin by the latest
register of its view, which in the log lies about 200 ps after the mean
arrival that the log's port budgets count from. The log's clock pin was
therefore taken off the balanced tree and fed by a chain of its own
(*Spoonsful-CFE design specification*, section 9). Its first form, on
run 112, was reviewed against the requirements and the flow's reports
alone. The following table gives each fault that the review could show
and what became of it. The runs are those of *Top routing*, section 11.

====  ==============================================  ========================================  ===========================
No.   Failing case                                    Fix or reason                             Covered by
====  ==============================================  ========================================  ===========================
C1    The feed was set on the tree stage's placement  The trunk ends above the log's pin,       runs 114 and 115
      estimate, which prices the trunk's 90 um        where the feed and the tree both start,
      wires about 20 ps a stage over the              and the routed ECO measures the feed
      extraction. The log branched at the trunk's     again on the extraction and trims it by
      fourth buffer, so the last two stages' error    whole buffers.
      fell on the readers' side alone: on the
      extraction the log's registers came 39 to 46
      ps after the readers' (medium).
C2    The log's depth came from its final clock       Each view session writes its mean         run 114
      report, while in a build from a clean           arrival beside the view (0 for a placed
      checkout its view could come from its placed    view), and the feed reads that file.
      database, whose clock is ideal, and the log's
      pin would then be fed 557 ps ahead (medium).
C3    The feed aimed at the mean over the top's 660   The feed aims at the readers' mean.       runs 114 and 115
      registers, while every crossing of the log
      meets a reader, and the readers' registers
      sat 15 to 22 ps later (low).
C4    Branching at the trunk's fourth buffer moved    As C1: the whole trunk is common.         run 114
      the common point of every crossing of the log
      upstream, which took 8.2 ps of setup and 5.6
      ps of hold from the reconvergence credit
      (low).
C5    The trunk script is an input of every level's   None: each stage's output is compared     runs 112 to 115
      tree stage, so an edit of the feed reran the    by content, and the partitions' tree
      partitions' tree stages (low).                  stages gave their earlier databases.
====  ==============================================  ========================================  ===========================
