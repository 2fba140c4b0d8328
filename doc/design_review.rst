==========================================
Ouessant-LME design review
==========================================

1 Scope
=======

The plan was reviewed against the requirements before design work began, and
a second time later by reading the plan and the requirements. Each finding
below gives the failing case, its severity, the fix or the reason for none,
and the test or run that covers it. Findings of the project's own models,
benches and runs are added in section 4 as they come.

2 First review
==============

The findings of the first review are listed below.

.. table:: First review

   ===  ========  ==========================================  ============================================  ==========================================
   ID   Severity  Failing case                                Fix                                           Covered by
   ===  ========  ==========================================  ============================================  ==========================================
   R1   high      Two WRITEs of one absent key issue one      Every WRITE, DELETE and displacement step     Pipeline model (two writes of one key, a
                  cycle apart in opposite lanes, both read    takes an in-flight entry at issue and frees   delete racing a displacement); bench run
                  the bucket before either writes, and the    it after its last bank write; an entry        r1_races (same-key writes from two ports,
                  key is stored twice. A DELETE races a       taken in the same cycle is compared; held     deletes against displacements, set
                  displacement into one slot.                 sets are locked against fills.                aliasing at BITS = 16).
   R2   high      A fill lands on a set between a write's     Set locks as in R1. A fill of a bucket        Message model (late write responses, lane
                  tag compare and its bank write. A re-miss   waits for the write response of every         writes to a locked set); bench run
                  reads a bucket whose write-back AXI has     write-back of that bucket.                    held_bresp.
                  not yet ordered, and fills stale data.
   R3   high      A displacement overwrites a resident, then  The path is found before anything moves,      Bench run mem_errors (SLVERR and DECERR
                  the fetch of its alternate bucket fails,    held in cache or context, and committed       during displacement, then every key looked
                  and an acknowledged key exists only in      from its end backwards; write-back data       up).
                  flops.                                      stays until OKAY; errors are counted.
   R4   high      After an even number of toggles a core      Level request and acknowledge idling in       Bench run resets (each reset alone in
                  reset clears the slices' copies unseen; a   both reset states; resend after a core        mid-traffic, configuration read back).
                  fabric reset loads reset values into the    reset with requests held off; reload from
                  running core.                               the core after a fabric reset.
   R5   high      A core reset between two W beats makes      Drain control and status; a core reset        Bench runs drain_reset and resets (core
                  the fabric join the next burst's beat to    without drain abandons AXI, so the fabric     and DRAM model reset together).
                  the old one; old R beats fill new buckets.  is reset with rst_n and the table
                                                              initialised again.
   R6   high      A reset asserted between edges leaves a     Every core ready and valid output is          Bench run resets (reset between edges with
                  registered ready high, so the requester     cleared asynchronously by rst_n; HREADYOUT    traffic on every port, access in the first
                  counts a request that is dropped; an AHB    is high in reset, and a transfer begun as     cycle after each reset).
                  write right after reset is lost.            hresetn rises is held with wait states.
   R7   high      Uniform keys on six FIFO ports reach about  Workload run uses a rotating slice            Bench runs workload (FIGURE
                  3,780 lookups per kcycle, not 6,000.        permutation; queues hold the credit round     lookups_per_kcycle) and random_keys.
                                                              trip; the random-key rate is published.
   R8   medium    One request stalled on a fill stops its     Eight-entry wait buffer tied to the matched   Pipeline model (wait buffer); bench run
                  slice's credits and every port behind it.   entry; later requests that match nothing      bulk_writes with its throughput.
                                                              pass it.
   R9   medium    The latency table had no spare cycle, two   Latency counted transfer to transfer, no      Bench run latency (exactly 13 and 14
                  lanes share one slice output, and a lookup  stage added, table-1 bucket always read       cycles).
                  in the wrong lane phase read late.          first, contention defined.
   R10  high      SRAM clock pins 84 um from the logic band   Left macro of each pair R180, right one MX,   Floorplan check in CI (orientation); sign-
                  give about 115 ps of clock slew.            so clock pins sit at the channel mouth.       off clock slew at the macro pins.
   R11  medium    The cell ceiling admits a slice beyond the  None to the limits. LANES is set from the     First-synthesis cell counts in runs/.
                  sign-off machine's 110,000 cells.           first synthesis count.
   R12  medium    A goal of 6,000 a kcycle can never pass     Goal per lane, lanes read from the            Workload run's FIGURE lanes and sign-off's
                  with one lane.                              capability register.                          goals.
   ===  ========  ==========================================  ============================================  ==========================================

3 Second review
===============

The second review worked four cases through the slice's ordering rules and
one through the drain and a later core reset.

.. table:: Second review

   ===  ========  ==========================================  ============================================  ==========================================
   ID   Severity  Failing case                                Fix                                           Covered by
   ===  ========  ==========================================  ============================================  ==========================================
   S1   high      A displacement step takes its entry         Each step is compared with every held entry   Pipeline model, fault 2; bench runs
                  unchecked, so a DELETE issued earlier on    but its own insertion's before it takes one;  r1_races and directed.
                  the step's bucket clears the key the step   on a conflict the insertion frees its steps
                  moved in, and the deleted key survives.     and searches again later.
   S2   high      A LOOKUP waiting for a fill holds nothing,  A LOOKUP holds a read entry from issue until  Pipeline model, fault 3; bench runs
                  so a WRITE displaces its key meanwhile and  it has read both buckets, locked while it     mixed and directed.
                  it reports a present key as missing.        waits for a fill; writers respect it.
   S3   high      Two WRITEs on different buckets that share  The check compares set numbers, so two        Pipeline model, fault 4; bench runs
                  cache sets lock each other's fills for      operations never lock one set; an entry's     drain_reset (BITS = 12) and r1_races
                  ever.                                       own fills may enter its sets.                 (BITS = 16).
   S4   high      WRITEs waiting for displacement hold all    Entries 24 to 31 serve only the steps of the  Pipeline model, fault 5; bench runs
                  32 entries, so no step can start.           one insertion in progress; LIMIT is at most   directed and bulk_writes (78% full).
                                                              8.
   S5   high      A core reset after a drain loses the keys   As P8 in section 4: the heads and the record  Bench run mem_errors (drain and core
                  in overflow chains, whose heads live only   count are written through to a head area in   reset with chains kept).
                  in the slice's macro.                       DRAM and read back once OVF_RECORDS is
                                                              written after the reset.
   ===  ========  ==========================================  ============================================  ==========================================

4 Project findings
==================

Findings of the project's own models, benches and runs are listed below.

.. table:: Project findings

   ===  ========  ==========================================  ============================================  ==========================================
   ID   Severity  Failing case                                Fix                                           Covered by
   ===  ========  ==========================================  ============================================  ==========================================
   P1   high      Two LOOKUPs of different buckets in one     A missing LOOKUP locks its sets only if no    Pipeline model, fault 6, in the model's
                  set issue before either misses; both lock   other operation holds them, else it replays   own form of the rule; bench runs mixed
                  the set and each fill evicts the other's    when that one is freed.                       and directed.
                  bucket before its replay, without bound.
   P2   high      A full wait buffer keeps out the replay     No request holds the hash register while a    Pipeline model, fault 7.
                  that would free the entry its requests      replay, step or released request is
                  wait for, and the slice stops.              pending.
   P3   high      All 24 request entries held by WRITEs       As P2: a request that cannot take an entry    Pipeline model, fault 9.
                  parked for the insert unit; the next        gives up the hash register to the steps.
                  request sits in the hash register and the
                  insertion's steps never issue.
   P4   medium    A WRITE parked for the busy insert unit     Steps are not compared with requests parked   Pipeline model, fault 8.
                  shares a set with a step of the running     for the insert unit, which read their
                  insertion, which restarts for ever.         buckets again when they replay.
   P5   high      Two write-backs of one bucket in flight:    Write-backs of one bucket go one at a time,   Message model, faults 5 and 7.
                  the older one lands last and DRAM goes      oldest first; one waiting to be sent again
                  back to old data.                           keeps its place.
   P6   high      After a write-back error the entry still    A fill waits while any write-back entry       Message model, fault 6.
                  holds the newest data, and a fill sent      holds data of its bucket, until OKAY.
                  then reads stale data.
   P7   medium    A released request and a younger one on     A released request is compared only with      Pipeline model, fault 10.
                  its set each wait for the other.            older waiting requests.
   P8   medium    The chain heads live in the slice and are   The heads and the record count are written    Bench run mem_errors (drain and core
                  cleared by a core reset, so keys in         through to a head area in DRAM and read back  reset with chains kept).
                  overflow chains are lost after a drain and  once OVF_RECORDS is written after a reset.
                  reset.
   P9   high      A step's destination bucket shares a cache  A step whose destination set another entry    Bench run directed, case Set. The
                  set with a bucket on its own insertion's    of its insertion holds is reported without a  pipeline model leaves out the chains, on
                  path. Its fill evicts that bucket, and the  fill and ends the search, its victim going    which this search ends, so it cannot
                  commit writes the bucket's slot under the   to the chain.                                 reach the case.
                  wrong tag, so keys are lost.
   ===  ========  ==========================================  ============================================  ==========================================

5 Closure findings
==================

Reading the runs of the first full pass gave the findings below, about the
flow, the project's checks and its records rather than the design. Each has
its fix and the run or test that shows it.

.. table:: Closure findings

   ===  ==========================================  ============================================  ==========================================
   ID   Finding                                     Fix                                           Covered by
   ===  ==========================================  ============================================  ==========================================
   C1   The top's static drop was 6.31% on VDD and  M8 straps over the slices, M9 every 2.7 um,   Run 018; own check check-grid-drop. The
        7.83% on VSS against 2%: M8 ran in the      stacks of 3 x 6 cuts (specification,          drop in sign-off stays open as a tool
        spine only, so the M9 straps over the       section 6.7).                                 item (signoff/pending), since the check
        slices were tied together nowhere.                                                        draws each slice's current on one line.
   C2   The top's grid broke V6 spacing and the     Single 32 nm cuts at a 114 nm pitch, no       Run 018 (deck windows); the deck of the
        640 nm width of M6 and M7 in its via        pad over 0.6 um, and five rows of cuts in     top's whole sign-off in run 020.
        stacks.                                     the spine's stacks.
   C3   make signoff was named in the help but      A rule that builds every level to GDS,        Run 020.
        had no rule.                                signs each off whole, runs the own checks
                                                    and prints one verdict line a level.
   C4   The flow ran at eight threads in the        FLOW_THREADS pinned at 8 for every flow       Run 018: the rebuilt slice equals run
        Makefile and six in CI, and the router      run and folded into each stage's key; make    017's byte for byte. CI and run 020 use
        and placer differ between the two.          refuses another count.                        the same count.
   C5   The flow's makefiles read a message id of   The summary line is read through              tools/tools.mk (SYNTH_SUMMARY).
        the synthesis tool.                         SYNTH_SUMMARY in tools/.
   C6   Four mutants survived at each level,        New bench checks and proofs of the mutated    Run 019: top mutants 8 and 12 killed,
        called equivalent without a proof.          modules with the equivalence checker.         slice 100 proved, nine open with their
                                                                                                  reasons.
   C7   The README gave cells at first synthesis    make counts reads the routed DEFs.            README, block size.
        only.
   C8   CI took 58 minutes at reduced threads.      Function checks split from the mutants and    Run table, CI rows.
                                                    run beside the flow; each level's checks
                                                    start once its layout exists.
   C9   The Makefile's -include skipped a missing   include.                                      Makefile.
        part of the build without a word.
   C10  The README's picture showed the slices as   make top-picture draws the routed top from    README picture.
        empty boxes.                                its GDS, the slices' layouts included.
   C11  Stage keys held the inputs' paths, so       Keys from the inputs' content only.           flow/stage.sh.
        another checkout of the same files
        rebuilt every stage.
   ===  ==========================================  ============================================  ==========================================

6 Kit update
============

The kit update's cases and the test or run of each are listed below
(specification, section 6.12). Run 022 is the release run, ``make signoff
RELEASE=1`` from an empty build folder, with the ECO levels under the
release bars.

.. table:: Kit-update cases

   ===  ==========================================  ============================================  ==========================================
   ID   Case                                        Handling                                      Covered by
   ===  ==========================================  ============================================  ==========================================
   K1   A banned cell in a netlist of either        The banned cells are removed from the         check-banned-eco on both ECO netlists
        level or in the flat block.                 variant Liberty, barred in every repair,      and the flat block in run 022; its bad
                                                    and any instance of one is swapped.           input (check-banned-fails), in CI.
   K2   The variant kit is not what the update      The variant is built from the platform by     check-kit-eco and its three bad variants
        says.                                       make kit-eco.                                 (check-kit-eco-fails), in CI.
   K3   Wire capacitance 10% higher on M1 to M7     Repair of setup at SS and hold at FF in       Run 022: slack of both ECO levels at SS,
        moves slack and slew.                       both modes on the routed databases, then      TT and FF, and flat timing of the ECO
                                                    an incremental route.                         layouts (check-flat).
   K4   The ECO moves pins or the outline, so the   [frozen] keeps ports, pins, pin order,        Run 022, the frozen check of both ECO
        top's floorplan no longer holds.            outline and logic.                            levels.
   K5   The top's hold falls with the higher        The top's ECO repairs hold below 5 ps.        Run 022: the ECO top's hold at FF in
        capacitance.                                                                              sign-off and in flat timing.
   K6   A slice's timing views written with         Each corner's view is written in a            Run 022: the ECO top's sign-off reads
        several corners loaded give the fast        session of its own (eco-slice-views), as      the views; check-flat times both
        view the slow clock-to-output, which        the flow writes the slice's.                  levels flat from their netlists and
        hides hold at the top.                                                                    SPEF, which does not rest on the views.
   K7   The ECO stages are redone for a file's      ECO steps are stages keyed on content, as     Run 022: the ECO levels built in a
        date, or kept after a change of content.    the flow's are.                               checkout of their own, byte for byte
                                                                                                  equal to the project's build folder.
   K8   A release run records its own figures, so   The ECO levels are released against the       Run 022: record check of both ECO levels
        it is compared with nothing.                record in runs/signoff.csv, written by        under the release bars.
                                                    runs of their own; the command refuses
                                                    --record beside --release.
   ===  ==========================================  ============================================  ==========================================

7 Release 1.1
=============

Reading the release record of run 022 gave the findings below. Each has its
fix, or the reason for none, and the run or test that shows it. Run 024 is
the release run of 1.1, ``make signoff RELEASE=1`` from a clean checkout
with an empty build folder.

.. table:: Findings on release 1.0

   ===  ==========================================  ============================================  ==========================================
   ID   Finding                                     Fix                                           Covered by
   ===  ==========================================  ============================================  ==========================================
   R1   Both tops read 2.52% / 2.45% (VDD / VSS)    The bump array re-planned from the load: a    Own solver in runs/023 (1.71% / 1.77%
        of static drop in sign-off, against the     column on every slice's supply line, the      with sign-off's load and layer values);
        top's 2%. The slices' load lies on their    rails alternating 35.4 um apart along it      run 024: 1.76% / 1.94% on lme_top,
        supply lines, and the nearest bump          (specification, section 6.7). Grid and        1.77% / 1.94% on lme_top_eco, both
        columns stood 18 um and 23 um from them,    layouts unchanged.                            SIGNOFF PASS; check-grid-drop 0.43% /
        across an M8 mesh at its density limit.                                                   0.71%.
   R2   The README and the integration notes gave   The split is given: logic 13.0 mW, SRAMs at   runs/023, from power/instances.tsv of
        69.9 mW a slice without saying that         the kit's Liberty 41.7 mW, SRAMs at the       the slices' power runs; the integration
        41.7 mW of it is the kit's placeholder      specification's figures 15.0 mW; about        notes, section 6.1.
        SRAM power.                                 28 mW a slice and 182 mW for the block at
                                                    the specification's figures.
   R3   The release record listed no worst path.    ``flow/worst_paths.py`` gives the worst       Run 024: the worst paths of all four
                                                    setup path at SS in func and the worst hold   levels, in its record.
                                                    path at FF of a sign-off run.
   R4   The slice's worst setup path carries four   None in this release: the reason is given,    Run 024, sections 4 and 5; make
        hold buffers (153 ps) on the                and the fix named (a minimum input budget     report-input-hold: +41.0 ps of flat
        configuration input cfg_addr.               from flat timing), which changes the          hold at FF without any padding on the
                                                    slice's layout.                               configuration inputs. Open.
   R5   The hand-off views of release 1.0 came      ``make signoff RELEASE=1`` runs ``make        Run 024: the manifest's checksums in
        from the build folder at an earlier         handoff`` after sign-off, from the same       its record. The step failed in the run
        commit.                                     build.                                        on a fault of the rule, fixed in
                                                                                                  3fdfb8a, and ran on the same build.
   R6   The README's drop row gave each level's     The README gives, per rail, the sum of the    README, Targets; run 024.
        share but not the requirement's 3% for      slice's and the top's drop against 3%, as
        the sum.                                    a bound made by adding two figures.
   ===  ==========================================  ============================================  ==========================================

8 Release 1.2
=============

Release 1.1 left the items below open, the release attempt of run 025
added three, and release 1.2's own runs two more (R15 and R16). Each has its fix and the run or test that covers it. Run 029
is the release run of 1.2, ``make signoff RELEASE=1`` at commit ``518259a``
from a clean checkout beside the project's own, with an empty build folder.
Run 028 built the same layouts and was stopped before the tops' sign-offs
ended.

.. table:: Findings on release 1.1

   ===  ==========================================  ============================================  ==========================================
   ID   Finding                                     Fix                                           Covered by
   ===  ==========================================  ============================================  ==========================================
   R4   The slice's worst setup path carried four   Minimum input budgets from flat timing at     The flat timing check at FF in func and
        hold buffers (153 ps) on cfg_addr, since    FF, less 10 ps (specification, section        shift, which fails where a slice input
        every slice input had a 0 ps minimum.       6.2): 20 ps on the ring inputs and            arrives before its budget, with its bad
                                                    stat_addr, 5 ps on cfg\_\*, 30 ps on drain.   input (a budget of 90 ps) in
                                                                                                  check-flat-fails; run 029.
   R7   The top's worst path, axi_rvalid to         The read beat's ID and flags load through     Run 027: the path at +126.1 ps in the
        u_axi.r_id_q, carried three hold buffers    the read-data clock gate with its data, so    layout's own timing (build A); run 029.
        behind the register's enable mux, where     no mux joins the two paths (RTL, with the
        the short axi_rid paths meet it.            record of run 027 as its reason).
   R8   Hold repair at the top padded the stem of   The top's repair keeps 40 ps of setup in      Run 027: worst setup of the top from
        axi_awready, which also carries the AW      hand (SETUP_SLACK_MARGIN), so padding         +19.1 to +63.7 ps in the layout's own
        hold registers' late enable path.           goes on the branches.                         timing; run 029.
   R9   The slice's own drop rose to 0.69% /        None needed: a leaf buffer of the main        Run 027: 0.33% / 0.31% in sign-off on
        0.68% at one clock leaf buffer east of      clock tree stood at a place of the            build F, at a macro clock leaf and an
        the tag SRAM (run 025).                     rebuilt slice that this build does not        SRAM; run 029.
                                                    repeat.
   R10  The ECO top's goals held it to no change,   The goals follow from the ECO's plan:         Run 029, goals of both ECO levels.
        and the rebuilt top's ECO changed 9         one cell in 1,000 added, resized or moved,
        cells (run 025).                            none removed, and ten routed nets for each
                                                    (specification, section 6.12).
   R11  The top's VSS drop had 0.06% of margin,     The M9 pitch is the slice pitch over 40       Own solver at sign-off's load: 1.61% /
        where the M9 phase left a slice's supply    (5.422 um), so that every supply line lies    1.76% against 1.71% / 1.77% (run 027);
        line 2.21 um from the nearest VSS strap.    midway between the rails' straps.             run 029's ir check.
   R12  The release run of 1.1 gave its lock        The release runs in a clean checkout          Run 029, the lock check of every level.
        check as not applicable.                    beside the project's own.
   R13  Three mutant survivors had no test, no      A testbench check or a proof for each         Run 026.
        proof or no answer (top 105 and 102,        (runs/026).
        slice 91).
   R14  The input-hold report left out 1,024        A search of spare paths takes up the          report-input-hold, and its bad input
        paths whose points it could not read.       path numbers whose points the tool cannot     (report-input-hold-fails), run 027.
                                                    read, and a path still unread stops the
                                                    report.
   R15  The variant kit's check failed on the       The check extracts with no coupling           check-kit-eco on the layouts of run 029:
        slice at ``518259a``: one M4 net read a     threshold, so that a net's capacitance        every net 1.1000; its three bad variants
        ratio of 1.1037 for 1.10.                   follows the rules' values.                    still fail.
   R16  The top's draw at the changed AXI master    Case Retry of test=directed catches 95;       Run 030: the mutants check at
        left survivors 95 and 28 (run 029).         proof job insert_placed shows 28              ``a9b03c4``, 17 of 20 control mutants
                                                    equivalent.                                   caught; make mutant-proofs.
   ===  ==========================================  ============================================  ==========================================

The 5 ps budget of cfg\_\* leaves some padding that flat timing does not
need: on the release layout the worst configuration path carries 17.5 ps of
hold buffers and keeps +45.3 ps of flat hold without them (``make
report-input-hold``, run 027). The budget is low because build D of run
027 delivered those inputs 17.4 ps after the slices' mean clock, against
31.8 ps on run 025's top, and the flat check must hold on every build.

Two findings stay partly open on the release layouts. The slice's worst
setup path, cfg_addr[0] to u_cfg.t2_base[16] (+35.8 ps), still carries two
hold buffers (71.6 ps) under the 5 ps budget (R4), and the top's worst
path, axi_awready to u_axi.aw_main_q[22] (+62.2 ps), carries three (128.1
ps) on the AW enable logic, which the setup margin of R8 bounded but did
not move (run 029, worst paths).
