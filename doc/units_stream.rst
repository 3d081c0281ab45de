..
   ==============================================================
   units_stream.rst
   Input buffer, traceback and output formatter
   ==============================================================

5 Stream units
==============

The stream units carry a block from the coefficient port to the trellis,
and from the best final state back out to the level port. The input
buffer (tq_input_buffer) writes each block into a coefficient bank,
dispatches it to a context, issues its 16 steps and starts its terminal
scan. The traceback (tq_traceback) stores the survivor words, follows
them back from the best state and forms the levels. The output formatter
(tq_output_format) packs the header and level beats behind the output
FIFO. Cycle numbers below count rising edges of clk, and C is CONTEXTS.

5.1 Block numbering
-------------------

Every accepted block gets a 7-bit sequence number n in input order. The
number selects all of the block's resources, as listed below. The
coefficient ring of a block is free again once its traceback ends.

==================  ==============================  ==========================
Resource            Selected by                     Free again
==================  ==============================  ==========================
Coefficient bank    n mod 2                         End of traceback
Ring slot           n[5:1], 32 per bank             End of traceback
Context             n mod C                         After step 16
State-file slot     n mod (C + 1)                   End of terminal scan
Survivor tag        n mod 16                        End of traceback
==================  ==============================  ==========================
