.. ==============================================================
.. units_fabric.rst
.. Register slave, crossings, BIST access and SRAM wrappers
.. ==============================================================

7.1 Register access across the clocks
-------------------------------------

The AHB-Lite slave (``tq_ahb_slave``) is split into a bus side and a
compute side. The bus side runs on hclk, decodes every transfer and answers
ID reads and the address and size errors of the Wigton-TQ interface
specification, section 4.1, by itself. Every other access is passed to the
compute side by one four-phase handshake and holds the data phase with wait
states until the answer returns. The compute side runs on clk, holds CTRL,
LAMBDA, LAMBDA_C, PIC_W, BLOCKS and the table flags, and decides OKAY or ERROR for
table accesses and for writes that set ENABLE.

An access runs as follows.

#. The bus side captures the address phase and lowers ahb_hreadyout.
#. At the next hclk edge on which the acknowledge synchronizer reads 0,
   request rises. The request fields (register code or table word, write
   flag, ahb_hwdata[19:0] and a one-bit tag) are loaded at the same edge
   and are held until the next request rises.
#. The compute side sees request through its synchronizer, carries out the
   access, loads the response fields (read data, error flag and the tag of
   the request) and raises acknowledge.
#. The bus side sees acknowledge through its synchronizer. If the response
   tag equals the request tag, it loads ahb_hrdata and ahb_hresp, ends the
   wait states and lowers request.
#. The compute side lowers acknowledge once it sees request low. The bus
   side raises the next request only after it has seen acknowledge low.

The signals that cross between the clocks are listed below. Every
synchronizer is a ``tq_sync`` instance of two flip-flops.

==================  =========  ===============================  ============================================
Signal              From       Received by                      Scheme
==================  =========  ===============================  ============================================
request             hclk       ``u_request_sync``               Synchronizer, level
request fields      hclk       compute side                     Held, read only while request_sync is 1
acknowledge         clk        ``u_acknowledge_sync``           Synchronizer, level, resets to 1
response fields     clk        bus side                         Held, read only while acknowledge_sync is 1
==================  =========  ===============================  ============================================

The request and response fields have no reset, except the request tag,
which restarts with the crossing logic. A reset of either side can
therefore not change the fields while the other side may be sampling them. Every
path between the clocks is bounded to 6.0 ns, which is less than one clk
period, so a field is settled before the synchronizer that qualifies it can
show the new level.

The registers of the slave that load only on an access sit behind four
clock gates, listed below. Their test enable is scan_en, as for every
other gate of the block.

=====================  =====  =========================================  ==============================================
Gate                   Clock  Opened by                                  Registers
=====================  =====  =========================================  ==============================================
``u_request_gate``     hclk   The rise of request                        Request fields
``u_bus_gate``         hclk   A transfer or a response                   Address-phase fields, ahb_hrdata
``u_access_gate``      clk    An access start, the end of a table        Response fields, CTRL, LAMBDA, table flags,
                              access, or the BIST start pulse            host_write, host_addr, host_wdata
``u_count_gate``       clk    block_done, registered                     BLOCKS
=====================  =====  =========================================  ==============================================

PIC_W stays on the free clock, because its reset value is not 0 and a
simulation that starts in reset gives a gated register no edge to take
it. LAMBDA_C is on the free clock too, because release 1.2.1 made it
from spare flip-flops, which hold their value through their scan
multiplexer and take the load enable on its select. A write to LAMBDA
loads it as well. ahb_hreadyout, ahb_hresp, the handshake state and the carry flag of
BLOCKS also stay on the free clocks.

The round trip was measured in the unit testbench of the slave, with the
terminal-cost unit replaced by a model, at 14 phases between the clocks.
The figures below are in hclk cycles.

=========================================  ==============  ==================
Access                                     Wait states     Data phase cycles
=========================================  ==============  ==================
ID read                                    0               1
Register access, bus idle before it        5               6
Register access right behind another       7               8
First register access after hresetn        7 or 8          8 or 9
=========================================  ==============  ==================

A table access adds the time from host_req to host_ack, in clk cycles.

7.2 Compute-side decisions
--------------------------

The compute side checks each access against the state at the clk edge on
which it starts. IDLE in the table below is status_drained and no
status_bist_active.

===============================  ==========================================  ========
Access                           Condition                                   Answer
===============================  ==========================================  ========
Table read or write              IDLE                                        OKAY
Table read or write              not IDLE                                    ERROR
Table read or write              status_bist_active seen before host_ack     ERROR
CTRL write with bit 0 set        TABLE_VALID and no status_bist_active       OKAY
CTRL write with bit 0 set        otherwise                                   ERROR
Any other register               always                                      OKAY
===============================  ==========================================  ========

An access answered ERROR changes no register. A table access is passed to
the terminal-cost unit, which owns the port of the coeff_token table. The
rules of that port are these:

* host_req rises only from IDLE and stays 1 up to and including the cycle
  in which host_ack is 1. host_write, host_addr and host_wdata are stable
  while it is 1.
* host_ack is a pulse of one cycle for each request, and host_rdata is
  valid in that cycle.
* host_ack is not given before the clk edge at which the SRAM performs
  the access. This lets the slave see a rise of bist_en that suppressed
  the access (section 7.5) and answer ERROR for it.

STATUS is formed from the inputs as follows: IDLE is status_drained and not
status_bist_active, TABLE_VALID is the AND of the table flags,
BIST_ACTIVE is status_bist_active and DRAINED is status_drained. block_done
is registered once before it increments BLOCKS, so BLOCKS counts a block
at the second clk edge after its pulse.

7.3 Table-valid tracking
------------------------

The compute side keeps one flag for each of the 68 table words. A flag is
set when a write to its word finishes with OKAY. All flags are cleared by
rst_n and by the start pulse of the BIST access unit, which has priority
over a flag being set in the same cycle. STATUS.TABLE_VALID is 1 when all
68 flags are set. A table write that saw status_bist_active before its
host_ack is answered ERROR and sets no flag, whether or not the SRAM took
it.

7.4 Resets
----------

rst_n and hresetn each reset one side of the slave. The behaviour of each
reset alone is given below.

================  =====================================================  =====================================================
Reset             Registers                                              Access in its handshake
================  =====================================================  =====================================================
rst_n             CTRL, LAMBDA, PIC_W, BLOCKS, the table flags and       The bus side keeps request high and waits. The
                  the compute half of the handshake take their reset     compute side carries the access out once it is
                  values. The bus side is not affected.                  out of reset, again if it had done so before.
hresetn           The bus-side registers and the crossing logic of the   The access is abandoned and may or may not take
                  fabric side. The compute side is not affected.         effect. A table access already passed to the
                                                                         terminal-cost unit is finished but not answered.
================  =====================================================  =====================================================

An acknowledge that is already in the fabric-side synchronizer when rst_n
is asserted still completes the access, up to three hclk edges after the
assertion, and the reset then clears what the access wrote.

The bus-side registers (address phase, ahb_hreadyout, ahb_hresp and
ahb_hrdata) take hresetn directly, so a transfer in the first cycle after
hresetn is captured. The crossing logic of the fabric side (request, its
tag and the acknowledge synchronizer) uses ``u_fabric_reset_sync`` and
leaves reset two hclk edges after hresetn. The acknowledge synchronizer
resets to 1, so the first request after hresetn waits until the compute
side is seen to have lowered acknowledge. This closes any handshake that
hresetn cut short, also when clk is stopped at the time.

A compute reset can make the compute side answer a request that the bus
side has already completed, because its request synchronizer still shows
the old level. The tag rejects that answer. Each request carries a new tag,
and the bus side accepts an acknowledge only when the response tag equals
the tag of its open request. A compute-side access that sees request low
before it finishes is not acknowledged.

When both resets are asserted together, each side behaves as for its own
reset and the handshake starts clean.

7.5 BIST access pipeline
------------------------

The BIST access unit (``tq_bist``) registers the BIST ports at the north
edge and again beside each group of SRAMs, and returns read data from the
capture registers of the SRAM wrappers. The groups are the coefficient
banks, the survivor banks, the line buffer and the coeff_token table. Each
group has its own address and data registers, and each SRAM its own memory
enable. The stages of an access sampled at clk edge k are listed below.

=========  ==================================================  ============================
Edge       Action                                              Place
=========  ==================================================  ============================
k          bist_sel, bist_men, bist_wen, bist_ren, bist_addr   North edge
           and bist_din are sampled
k + 1      Group registers take the access and select one      Beside each SRAM group
           SRAM
k + 2      The SRAM performs the access                        SRAM
k + 3      The capture register takes A_DOUT                   Beside the SRAM
k + 4      bist_dout takes the capture register of the SRAM    North edge
           that was read
=========  ==================================================  ============================

A write is in the SRAM at edge k + 2, and a read of the same word may be
sampled at edge k + 1. bist_dout holds its value until the next read. The
north access registers are clocked only while the north copy of bist_en is
1, and the group registers and bist_dout only when they load. The bist_en
copies, the hold and the memory enables of a group share one clock gate,
which is open while the north copy or any copy or the hold of the group
is 1. With all of them at 0 these registers would only load 0 again. The
registers that carry a read's select to bist_dout are clocked while busy
is 1.

bist_en is copied four times at the north edge and three times in each
group. The copy that drives A_BIST_EN is two edges behind the north copy,
so a change of bist_en first sampled at edge P reaches the SRAMs at edge
P + 3. The resulting windows are given below, for a rise first sampled at
edge P and a fall first sampled at edge F.

=============================================  ============================
Signal                                         Value 1 over
=============================================  ============================
A_BIST_EN at the SRAMs                         Edges P + 3 to F + 2
Functional A_MEN forced to 0 (test_hold)       Edges P + 2 to F + 4
A_BIST_MEN possible                            Edges P + 5 to F + 1
busy (STATUS.BIST_ACTIVE, coef_ready low)      Cycles after edges P to F + 2
start                                          Cycle after edge P
=============================================  ============================

An access sampled at edge k is carried out when bist_en was sampled 1 at
edges k - 3 to k and bist_sel is 0 to 5. Any other access is dropped. A
fall of bist_en after edge k does not cancel the access, because the SRAM
performs it at edge k + 2, before the fall reaches A_BIST_EN at F + 3.
These windows keep both enables of every SRAM at 0 on the edge before, the
edge of and the edge after each change of A_BIST_EN, as the SRAM datasheet
requires.

test_hold at an SRAM edge t equals busy in the cycle that begins at edge
t - 2. A functional unit that loads its SRAM enable at edge t - 1 from a
decision taken while busy was 0 is therefore never suppressed. A unit with
a longer path from its decision to the SRAM can lose an access when
bist_en rises against the interface rule, which the interface
specification, section 6, leaves unspecified.

7.6 SRAM wrappers
-----------------

Each wrapper (``tq_sram_256x64``, ``tq_sram_256x48`` and
``tq_sram_256x32``) contains one SRAM and a read capture register. A_DLY is
tied to 1, both bit masks to all ones and A_BIST_CLK to clk. The functional
memory enable is func_men gated by test_hold. The read timing is listed
below for a read requested in cycle c, that is, with func_men and
func_ren at the SRAM inputs during cycle c.

========  ====================================================================
Cycle     Event
========  ====================================================================
c         The SRAM samples the request at the edge that ends the cycle
c + 1     A_DOUT settles, 5.0 to 5.4 ns after the edge at the slow corner.
          The capture clock gate is open
c + 2     rdata holds the word until the next read
========  ====================================================================

There is no logic between A_DOUT and the capture register. The register
has its own clock gate, which is opened in the cycle after a read on
either port, so a BIST read also updates rdata and bist_dout receives it
from there. A write-through (func_wen and func_ren both set) loads the
written word. scan_en opens the gate for shifting.
