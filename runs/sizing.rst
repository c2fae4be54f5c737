Sizing of MAX_CLUSTERS
======================

We synthesized both levels with the project's ORFS settings
(``flow/csv_sector/config.mk`` and ``flow/csv_top/config.mk``: ``ABC_AREA = 1``,
no adder map, ``-noabc``, flat) for every accepted value of ``MAX_CLUSTERS``,
from the RTL of commit c814d6e with only ``csv_pkg`` changed. The top count has
the partitions as black boxes and counts the four SRAMs as cells.

.. list-table::
   :header-rows: 1

   * - MAX_CLUSTERS
     - Partition cells
     - Partition area (um2)
     - Top cells
     - Block total (4 partitions and top)
   * - 3
     - 19,612
     - 128,796
     - 15,746
     - 94,194
   * - 4
     - 23,757
     - 148,118
     - 17,845
     - 112,873
   * - 5
     - 27,215
     - 168,006
     - 21,092
     - 129,952
   * - 6
     - 31,624
     - 192,740
     - 22,862
     - 149,358

The partition count grows by about 4,000 cells per cluster, mostly in the
selection of the first ``K`` large runs of each lane, and the top by about
2,400, mostly in the window comparators of the checkers. A value of 3 comes
nearest the planned 17,000 for the partition (15% over) and 15,000 for the top
(5% over), so ``MAX_CLUSTERS`` is 3. The partition is still over its estimate,
because the large-run flags of the three lanes (aligned windows in both
directions) cost about 1,100 cells a direction and lane, which the plan's
estimate did not foresee.

Not run: placement at values other than 4 and 3.
