r03: top placement
==================

``make flow-degu_chn-place`` with the partition's views written from its placement (one session
per corner). The outline grows from the partition: 217.542 x 337.6 um, the four partitions in one
column on the west side with 12 um channels, a lane port strip at the west edge and the top's logic
and three SRAMs in an east column.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - standard cells placed (without taps)
     - 6,774
   * - utilization, partitions and SRAMs counted
     - 68.9%
   * - SLVT share
     - 12.9%
   * - worst setup slack, slow corner
     - -36 ps
   * - next worst
     - +102 ps

The one failing path ends on ``scan_out[17]``: the top's second core chain ends at a flop about
300 um from its pin on the south edge, and the output budget in functional mode leaves 356 ps for
the wire. The chain order or a buffer near the pin will mend it once the tree is built. The
partition views come from an ideal-clock placement, so the top does not yet see the partition's
clock insertion.
