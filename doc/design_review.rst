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
the grade's first placement. Each finding below was
shown by a failing case, and each fix is part of the Wigton-TQ
specification. Testbench runs are named by their ``+test=`` argument.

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
=====  =================================================  ========  ================================================  ====================================
