===============================
Wigton-TQ design review record
===============================

1 Scope
=======

The plan was reviewed before design work against the requirements, by
working concrete cases through it and recomputing its budgets. A second
review of the plan added findings R12 to R14, and the first layouts
added R15 and R16, whose fixes changed the plan. R17 is the case that the
chroma lambda register of release 1.2.1 addresses. R18 to R21 were found
in a review of the budgets of the 178.2 MHz grade, and the later rows in
a review of its clock plan (back-end document, section 11), both before
the grade's first placement. R28 to R32 were found in a review of the
budgets of release 1.4, and R33 to R44 in a review of its area and
margin plan (back-end document, section 12) independent of its
drafting, after the exploratory trials of run 23 and before the
layouts of run 24. R45 to R49 were found in a review of the plan to
release 1.4 from the best layout with its utilization miss listed,
read against the budgets and the release rules. W1 to W5 were found in
the project's review of the plan for the wide 2:1 outline, before its
first layout, with the plan read against the flow's settings, floorplan
and pin scripts, the pin order, the sign-off configurations, the targets
check, the Makefile and CI. Each finding below was shown by a failing
case, and each fix of R1 to R49 is part of the Wigton-TQ specification.
Where a cover has not yet run, the table names its test or make target
and reads "run to come". Testbench runs are named by their ``+test=``
argument.

2 Findings
==========

The table gives each finding, its severity, the fix and what covers it.

=====  =================================================  ========  ================================================  ====================================
ID     Failing case                                       Severity  Fix                                               Covered by
=====  =================================================  ========  ================================================  ====================================
R1     Block n in context n mod C at an 18-cycle          high      Dispatch every 18 cycles, first step waits        ``context`` (odd and even input
       dispatch: at C = 2 blocks started 19 cycles                  0 to C - 1 cycles, terminal scan at a fixed       gaps, bit-exact), ``workload``
       apart, or terminal scans fell 17 and 19 cycles               offset from dispatch, wait counted in latency     (cycles_per_block)
       apart and an nC class came a cycle late
R2     Lambda changed while a block was in traceback:     high      Lambda and picture width latched at dispatch      ``lambda``, ``table``
       the traceback chose a level that no path                     and carried with the block, table writes only
       scored                                                       while idle
R3     Chroma AC block with one level of 1 at position    high      Empty DC lane is a pass step, 15-coefficient      ``extremes`` (directed chroma cases)
       1 ended with total_zeros 1 instead of 0                      block end
R4     Core region overlapped an SRAM on the first        high      North-corner SRAMs, full-width core band,         Trial placement, floorplan check
       outline, local density 86 to 105%                            macro and region table
R5     Survivor address reused while a traceback still    high      4-bit block tag keys the banks and the bank map   ``workload`` and ``stalls``
       had to read it                                                                                                 (bit-exact, tags held by stalls)
R6     Dispatch waited for room for every block in        high      FIFO of about ten beats stalls the traceback,     ``stalls``
       flight, needing a 20-beat FIFO                               held tags hold off dispatch
R7     Outline sized before scan flip-flops, trees and    medium    53% defined on the placed design, outline sized   Floorplan check utilization
       repair                                                       at freeze from scan-counted area x 1.2
R8     ACS stage after the slot multiplexer needs about   medium    Stage register after the adders and saturation    Placed timing of the ACS loop
       7.45 ns against 6.73 ns
R9     Bank writes had 7 free slots for 8 in the 18       medium    Dispatch at the last beat, last words written     ``workload`` at one block per 18
       cycles before dispatch                                       after dispatch, 36-cycle slot table               cycles
R10    AHB-Lite access in the first cycle after hresetn   medium    Bus-side registers take hresetn directly          ``resets``
       was lost
R11    BIST entry and exit broke the SRAM rule on         medium    bist_en only while idle, quiet cycles around      ``bist``
       access around A_BIST_EN changes, and bist_dout               each change, capture gates opened by bist_en
       never updated
R12    Equal-cost paths of equal magnitude (lambda 0,     high      Complete order: metric, then rank, then code,     ``extremes`` (directed tie cases)
       3.5 and 5.0 at positions 1 and 0): code order                and the lower state index at block end
       and magnitude order chose different levels
R13    Table load during BIST was acknowledged and        medium    Engine not idle while any bist_en copy is set,    ``bist``
       lost, then every block used test patterns                    table access refused, TABLE_VALID cleared by
                                                                    bist_en, ENABLE refused until reloaded
R14    rst_n during a terminal scan can disturb the       medium    TABLE_VALID cleared by rst_n, ENABLE refused      ``resets``
       table SRAM inside its hold window, and the                   until all 68 words are written again
       table is only loaded at boot
R15    Metal5 core straps over the rows cut 40 Metal1     medium    Core grid of Metal1 rails and TopMetal1 straps,   Sign-off grid and ir checks
       rail channels off their via stacks                           Metal5 only in the SRAM grids
R16    The plan's outline rule (scan-counted area x 1.2)  medium    Outline sized from the routed cell area, holding  Targets check (utilization), runs 04
       left the routed design at 49.4% against 53%                  the largest seen at 52.8%, fixed at RTL freeze    to 06
R17    One LAMBDA served luma and chroma AC blocks. A     medium    LAMBDA_C at 0x018 for chroma AC blocks, written   ``lambda`` (chroma cases of
       Cb block with 2.625 at position 1 kept level 2               by its own writes and by every LAMBDA write,      ``tests/cases``), ``table``,
       (cost 612) at a luma lambda of 4, where its                  read at dispatch like LAMBDA                      ``resets``
       chroma lambda of 40 drops it (2,404 against
       5,220)
R18    BIST budget scaled to 178.2 MHz and rounded to     medium    Grade limits are the products rounded down to 10  Sign-off sdc check at 178.2 MHz
       the nearest 10 ps: 3.4 x 5.612 / 6.734 = 2.8335              ps (2.83 ns), and the constraints round the
       ns gives 2.84 ns, over the 2.8335 ns that a                  derived delay up to 0.1 ps (2.8336 ns)
       period-derived SDC sets, so the sdc check fails
R19    One early SRAM clock taken from the 256x32 table   high      An early offset for each SRAM type from its own   Setup at 178.2 MHz in sign-off
       at 0.19 ns of A_CLK slew (0.38 ns) leaves the                table at 0.35 ns of A_CLK slew, and a             (slack), back-end section 11.2
       line buffer's read 0.14 ns short (5.347 ns +5%               buf_8 driver beside each SRAM's clock pins
       needs 0.52 ns), and 0.26 ns short at 0.6 ns of
       slew
R20    The crossing and rst_n bound of 6.0 ns is longer   medium    Bound derived from the period: 90% of it rounded  Sign-off exceptions and record
       than the 5.612 ns period, against its written                down to 0.1 ns (5.0 ns at 178.2 MHz, 6.0 ns at    (max_delays_ns 5 and 6)
       reason of less than one clk period                           148.5 MHz)
R21    The bench run at design.json's 6.734 ns gives      medium    The 178.2 MHz configuration has its own design    Sign-off power goal at each grade
       power at 148.5 MHz, which the 84 mW goal of the              description, which runs the bench and its
       faster grade does not judge                                  workload at 5.612 ns
R22    The early offset was measured from the mean flip-  medium    Offset measured from each SRAM's late A_CLK       Tree stage log (offset per SRAM),
       flop arrival, but the line buffer's capture                  arrival to the early arrival at its earliest      setup at 178.2 MHz in sign-off
       registers came 0.081 ns before the mean, and a               capture register, which carries the derate of
       chain from the trunk's first net carried 0.027 ns            both branches as built
       more derate than the fixed 0.09 ns: 0.729 ns
       needed against an aim of 0.74 ns
R23    An SRAM that no trunk net served kept a chain      medium    The flow stops with an error, after the port's    Tree stage
       from the first trunk net with only a printed                 own net as a last source
       line, and the port's net was never tried
R24    The budget script read the capture flop's setup    low       Axes read as the cell library states them, data   ``scripts/sram_budgets.py``, back-
       table with its axes swapped: 0.328 ns where the              slew from the SRAM's own A_DOUT transition        end section 11.2
       stated slews give 0.358 ns                                   (0.082 ns): 0.319 ns
R25    Insertion limit of 0.33 of the period (1.852 ns)   low       Limit set to exactly a third (1.871 ns), and the  Targets check, run 19
       where the plan states a third (1.871 ns), with               routed mean quoted from run 19
       the routed mean 0.085 ns under it and only a
       tree-stage figure quoted
R26    Scan ports scaled to 1.6668 ns although shift      low       None to the constraints: the clk scan ports keep  Sign-off sdc check at both grades
       runs at 25 MHz at both grades, below the 2.0 ns              the share of the period of every clk port, and
       that the specification gave, against a comment               the specification and comment now say so
       that no delay falls below the specification's
R27    Chain cells computed inside the north SRAMs, one   low       Chain cells placed outside every SRAM and its 20  Tree stage, layout picture
       legalized 100 um from its place, so a segment                um halo before legalization
       could exceed the 400 um step
R28    The slew target of 135 ps was a comment in the     high      clock_slew_ps = 135 under [limits] of both sign-  Sign-off clocks at 135 ps; release
       plan: sign-off judged 150 ps and the ECO aimed at            off configurations, clock gate check at 135 ps,   1.3 fails it at 149.58 ps (run 23)
       150 ps, so release 1.3's 149.6 ps passed every               ECO aims set for 135 ps
       check
R29    A utilization margin of 787 um2 against a spread   high      Target 52.5% (14,079 um2 under 53%, three times   Targets check; release 1.3 fails it
       of 4,565 um2 between layouts of one netlist, and             the spread) in the targets check; the slew fix's  at 52.97% (run 23)
       a slew fix whose area no table held                          cost estimated before any cut (back-end 12.3)
R30    The plan took the BIST unit for an hclk unit that  medium    Only hclk logic is mapped for 10 ns, which the    Back-end 12.4, path classes at 5.612
       synthesis could map for 10 ns, but it runs on clk            synthesis constraints already do; no unit gets a  ns
       and carries SRAM read data to its ports                      slower clock
R31    Setup, hold and state-file margins were not        medium    Sign-off goals of +0.050 ns setup at 178.2 MHz    Goals check of both configurations;
       judged, so a cut in area could spend them: a                 and +0.025 ns hold; state-file ports at           state-file-ports (run 24)
       layout at +0.01 ns passed                                    +0.25/+0.04 ns
R32    A layout at a second thread count could overwrite  medium    Own clone and build folder; release made only if  Run 24
       the release layout, and a miss there changed                 it meets the mission's limits, recorded beside
       nothing                                                      the release's
R33    The ECO stopped at zero slack and aimed 0.05 ns    high      The ECO aims 0.07 ns and ends only at 0.065 ns    ECO log and goals check (run 24)
       on its own extraction, which read 4 ps over sign-            of setup and 0.028 ns of hold at both corners
       off: a layout at +0.03 ns ran no round and failed
       the goals
R34    0.175 ns slow stood for 135 ps typical at a ratio  medium    Register and gate aims 0.165 ns slow (132 ps at   Sign-off clocks at 135 ps and clock-
       of 1.31, seen on one tree; at 1.25 a pin at 0.174            1.25). A typical corner in the ECO is left open:  gate-slew (run 24)
       ns reads 139 ps. The gate aim of 0.151 ns                    the slow aim sizes up some 200 leaves where 5
       buffered gates at 101 to 111 ps                              are over 130 ps
R35    Power had no check: a rise of 12.7 mW passed       medium    Power of each layout recorded beside release      Sign-off power at both grades (run
       every goal, and the slew fix's load was taken as             1.3's, clock power with it, and a rise            24)
       2 fF a leaf where an inv_4 adds 5.3 fF                       explained; cost of the slew fix restated
R36    Leaves of inv_4 load their parents twice as much:  medium    Leaf step kept only if pin slew and insertion     Run 23, trial of drive-4 leaves
       about 20 ps more slew at every register and up to            are equal or lower; the trial added 3,800 um2 at
       0.09 ns more insertion                                       the leaves and was dropped
R37    Mean insertion 1.871 ns with 0.082 ns of margin,   medium    Sign-off goal on the mean slow clk arrival        Goals check; targets_slow_trunk.tcl
       which routing alone takes (0.125 ns after the                (1.871 ns) in both configurations; back-end 3.2   fails the targets check at 2.404 ns
       tree), and the document still gave 2.245 ns                  and 11.5 updated                                  (run 23)
R38    Raising the 256x32 aim jumps the survivor chains   medium    Aim 0.60 ns with the first trunk net named; the   sram-offsets and sram-hold-cells
       to the first trunk net, about 0.6 ns, and the                routed offsets and the hold cells before SRAM     (run 24)
       fast offset rises to about 0.22 ns against                   inputs judged on the layout
       A_MEN's 0.165 ns fast hold
R39    No area budget: the steps with figures covered     medium    Each step judged in its own rows of the area      Back-end 12.4, run 23
       the need by less than the spread, and a single               table; the budget table gives need, gains and
       layout cannot show a gain under it                           spread
R40    The AHB-Lite slave also holds clk registers        medium    Step dropped: no unit is mapped for another       Back-end 12.4
       (CTRL, LAMBDA, LAMBDA_C, BLOCKS), so mapping it              clock
       for 10 ns repeats R30
R41    The second-thread-count layout was judged by       low       Its sign-off figures are set against the          Run 24
       checks holding 52.5% and 135 ps, not the                     mission's limits in the run record, with the
       mission's limits, and by too few checks                      targets check beside
R42    Hold goal in functional mode only; shift mode at   low       Goal on shift-mode hold at the fast corner        Goals check
       the fast corner had none
R43    The new bounds of 52.5%, 1.871 ns and 135 ps were  low       Targets check on the release 1.3 layout, the      Run 23
       not seen to fail                                             slow-trunk case, sign-off clocks on release 1.3
R44    Figures in the plan named no run                   low       Trials recorded in runs/ before the plan cites    Run 23
                                                                    them
R45    Area causes not yet tried (SRAM ties at most       medium    Utilization stays listed as targets-utilization   Targets check's OPEN line (runs 26,
       about 3,500 um2 at a fan-out of 8, clock leaf                in signoff/pending with its best figure and       31), README
       drivers at most 5,011, hold cells about 1,200,               cause; the SRAM ties are shared in the ECO from
                                                                    release 1.6 (3,534 um2, back-end 12.11)
       the eight dead port buffers 131) add to about
       9,800 um2 against the 12,432 needed, and an RTL
       register step would be a fourth attempt at a
       target missed three times
R46    Single gains under the 4,565 um2 spread between    medium    Later area work judges each step by its own rows  Back-end 12.9
       layouts cannot be told apart on one deterministic            of the area table and the rows that repair
       layout, and a cut can come back as repair                    refills
R47    A row keyed NAME:CHECK for the own check would be  high      Key without a colon; the targets check matches    targets_slow_trunk.tcl and
       stale to the sign-off command and end FAIL, and              the utilization line only and fails a stale row   targets_fewer_cells.tcl fail with
       matching by whole check would hide an insertion                                                                the row standing (run 26)
       or pin miss
R48    Listing the faults item leaves no test that the    medium    The targets check honours its row, so             Sign-off faults, 14 of 14 (run 27)
       targets check still catches a moved pin                      targets_bad_layout plants and is caught on its
                                                                    pins line
R49    Withholding release 1.4 after three attempts       medium    Release from the best routed database with the    Release run (run 27)
       would go against the rule for a target missed                row listed; manifest and README say what is not
       three times and keep layout 3's margins (slew                signed off
       116.7 against 149.6 ps, setup +0.152 against
       +0.052 ns at 178.2 MHz) from integration
W1     South pin groups spread over the units they feed   high      Every pin at release 1.2's place measured from    Abstract comparison against release
       would sit over coefficient bank 0, which blocks              the west edge, the north pins on the new north    1.2 (``make compare-lef
       Metal1 to Metal4. At least 34 of the 74 coef pins            edge                                              OUTLINE=wide``), run 30
       would find no track in the 11.34 um strip below
       it, and nothing held the pins to a reference
W2     A core equal to the 3:2 core leaves 1,598 um2 of   high      Outline sized for 52.5% with the spread inside    Targets check on a bad input for
       headroom at 53%, under the 4,565 um2 spread and              it (2,420.16 x 1,210.02 um), rows keyed by        each rule (``tests/cases``, back-end
       above 52.5%. One shared row of signoff/pending               outline, the 3:2 row honoured only up to its own  document, section 12.10)
       would go stale or hide a miss, and a changed 3:2             figure and never above 53%
       layout could pass over 53% with the row standing
W3     An insertion bound of a third of 6.734 ns (2.245   medium    Bound 1.871 ns, as on the 3:2 layout              Mean clk insertion goal of
       ns) lets the 5% derates cost 0.2245 ns, more than                                                              ``signoff/wigton_tq_wide.toml``, 1.812
       the 0.2 ns setup uncertainty                                                                                   ns (run 29)
W4     CI stood at 18 of its 20 minutes and ran make      medium    CI runs the two outlines' chains of targets side  CI from a clean clone (``.ci/run``),
       serially, and the floorplan check hard-coded an              by side, and the floorplan check takes the        floorplan check on a wide layout
       aspect of 1.5                                                outline                                           judged as 3:2 (run 29)
W5     Both packages had the same file names and cell     medium    The outline in every file name of the package,    Hand-off check with the 3:2 LEF in
       name, so a swapped LEF or Liberty model loads                and a size check of the LEF and Liberty against   the wide package (run 30)
       cleanly                                                      the outline
=====  =================================================  ========  ================================================  ====================================
