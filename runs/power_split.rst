.. written by scripts/power_split.py (make power-split) from build/signoff/brr_beam and build/signoff/brr_top

Power of both levels on the bench run test=workload, mode func, corner typ_1p20V_25C, in mW, from the whole sign-off run ``build/signoff/brr_beam`` (signoff 1.6d) and the whole sign-off run ``build/signoff/brr_top`` (signoff 1.6d). The top's total is the power of the whole design.

The top's macro figure (33.170 mW) contains its 3 memories, 2.148 mW in the top's own instance power, and 4 instances of brr_beam at 7.755 mW each, the total of the partition run, which the top's power check counts for every copy. Internal, switching and leakage power cover each level's own cells only. Every split adds up to its total within 0.5%.

.. list-table:: Power by level
   :header-rows: 1

   * - Part
     - brr_beam
     - brr_top
   * - Clock network
     - 4.109
     - 8.655
   * - Registers
     - 2.397
     - 6.402
   * - Combinational
     - 0.912
     - 1.869
   * - Memories
     - 0.338 (4 SRAMs)
     - 2.148 (3 SRAMs)
   * - Partitions
     - none
     - 31.022 (4 x 7.755)
   * - Pads
     - 0.000
     - 0.000
   * - Total
     - 7.755
     - 50.096

.. list-table:: Own cells by kind
   :header-rows: 1

   * - Kind
     - brr_beam
     - brr_top
   * - Internal
     - 5.365
     - 13.625
   * - Switching
     - 2.384
     - 5.440
   * - Leakage
     - 0.007
     - 0.009
