.. written by scripts/power_split.py (make power-split) from build/signoff/brr_beam and build/signoff/brr_top

Power of both levels on the bench run test=workload, mode func, corner typ_1p20V_25C, in mW, from the whole sign-off run ``build/signoff/brr_beam`` (signoff 1.6d) and the whole sign-off run ``build/signoff/brr_top`` (signoff 1.6d). The top's total is the power of the whole design.

The top's macro figure (61.130 mW) contains its 3 memories, 2.165 mW in the top's own instance power, and 4 instances of brr_beam at 14.741 mW each, the total of the partition run, which the top's power check counts for every copy. Internal, switching and leakage power cover each level's own cells only. Every split adds up to its total within 0.5%.

.. list-table:: Power by level
   :header-rows: 1

   * - Part
     - brr_beam
     - brr_top
   * - Clock network
     - 8.322
     - 10.531
   * - Registers
     - 5.148
     - 7.833
   * - Combinational
     - 0.926
     - 1.660
   * - Memories
     - 0.345 (4 SRAMs)
     - 2.165 (3 SRAMs)
   * - Partitions
     - none
     - 58.965 (4 x 14.741)
   * - Pads
     - 0.000
     - 0.000
   * - Total
     - 14.741
     - 81.153

.. list-table:: Own cells by kind
   :header-rows: 1

   * - Kind
     - brr_beam
     - brr_top
   * - Internal
     - 11.288
     - 16.616
   * - Switching
     - 3.446
     - 5.564
   * - Leakage
     - 0.007
     - 0.009
