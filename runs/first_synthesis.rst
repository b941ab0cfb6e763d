.. ----------------------------------------------------------------------------
.. first_synthesis.rst  First synthesis of both levels and the lane count
.. ----------------------------------------------------------------------------

####################################
First synthesis and the lane count
####################################

The slice was synthesized at the slow corner (1.08 V, 125 C) with the
technology LEF, the registers kept by name and polarity and the instantiated
clock gates held. ``LANES`` = 4 was built by the flow's synthesis stage, and
``LANES`` = 3 and 2 by the same script with the parameter overridden in a
scratch copy, only to give the trend. The top was synthesized with the slices
as black boxes. The counts below leave out the five SRAMs, the ties and the
clock gates where stated, and count buffers and inverters that synthesis left
in place.

=====================  ==========  ========  ==========  ===============  ==========  ==============
level                  all cells   buffers   inverters   without buffers  flip-flops  cell area um2
=====================  ==========  ========  ==========  ===============  ==========  ==============
slice, LANES = 4       45,119      1,441     4,250       43,678           7,188       712,586
slice, LANES = 3       34,646      1,050     3,596       33,596           5,644       550,242
slice, LANES = 2       23,599      763       2,350       22,836           4,097       383,989
top's own logic        6,863       399       --          6,456            3,334       --
=====================  ==========  ========  ==========  ===============  ==========  ==============

The plan's rule sets ``LANES`` to the count nearest 28,000, which is 2
(22,836, 5,164 below) rather than 3 (33,596, 5,596 above). Four lanes were
kept, because 2 and 3 serve only 424 and 636 channels in real time against
the specification's goal of 848. The count at four lanes is 1.56 times the
estimate and below the sign-off ceiling of 84,000. The causes are the
library and the register count. The kit has no full-adder cell, so every
adder bit of the carrier expansion, the population counts and the
accumulators costs about five cells, and one lane comes to about 8,300 cells.
Flip-flops are half of the cell area (the result FIFO 1,937, the memory
controller 1,746 and each lane about 716).

The outline follows. At 63% of the synthesized area the slice core is about
1.52 by 1.02 mm instead of the planned 0.82 mm, and the scan swap alone then
raises the placed utilization to about 72% (record "Slice placement and the
memory basin").

The synthesizer's estimate met 6.45 ns at every lane count (+0.07 ns at four
lanes). It warned of two array reads that could index past their ends in
simulation, in the result FIFO and in the code replica. The RTL was changed
after this run, and the synthesis of the placement runs gives no such warning.

Not run at this point: placement, clock tree and any timing with wires.
