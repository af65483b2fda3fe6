First synthesis
===============

Both levels were synthesized at full size from the first complete RTL, with
the slow-corner library, the technology LEF and registers kept, to count
cells and choose ``CANDIDATE_ENTRIES``. The partition was synthesized at 4, 8
and 16 entries by parameter override, the top with the partitions as black
boxes.

.. list-table::
   :header-rows: 1

   * - Level
     - Entries
     - Cells
     - Registers
   * - drd_port
     - 4
     - 19,800
     - 2,420
   * - drd_port
     - 8
     - 21,530
     - 2,708
   * - drd_port
     - 16
     - 24,962
     - 3,284
   * - drd_top
     - 4
     - 10,730
     - 2,712
   * - drd_top
     - 8
     - 12,749
     - 3,081

An entry costs about 430 cells, not the 150 to 200 of the first estimate,
and the correlator alone is 11,000 cells. Even four entries leave a partition
10% over the planned 18,000 cells, so the parameter was set to 4, the count
nearest the estimate, and the planned sizes in the specification were
corrected to the measured ones. Nothing was added or removed to reach a size.

The flow's synthesis script, which keeps every register for the equivalence
check, gives 20,443 cells for the partition (19,324 without buffers and ties,
300,306 um2 of cells) and 11,107 for the top (10,417, 212,331 um2). Its own
estimate meets 8.04 ns with 0.02 ns to spare in the partition, on the path
from the correlator's metric register to the picker's second-peak select.
