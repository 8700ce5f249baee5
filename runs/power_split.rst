.. written by scripts/power_split.py (make power-split) from build/signoff/brr_beam and build/signoff/brr_top

Power of both levels on the bench run test=workload, mode func, corner typ_1p20V_25C, in mW, from the whole sign-off run ``build/signoff/brr_beam`` (signoff 1.6d) and the whole sign-off run ``build/signoff/brr_top`` (signoff 1.6d). The top's total is the power of the whole design.

The top's macro figure (32.995 mW) contains its 3 memories, 2.164 mW in the top's own instance power, and 4 instances of brr_beam at 7.708 mW each, the total of the partition run, which the top's power check counts for every copy. Internal, switching and leakage power cover each level's own cells only. Every split adds up to its total within 0.5%.

.. list-table:: Power by level
   :header-rows: 1

   * - Part
     - brr_beam
     - brr_top
   * - Clock network
     - 4.099
     - 8.414
   * - Registers
     - 2.369
     - 5.302
   * - Combinational
     - 0.898
     - 1.737
   * - Memories
     - 0.342 (4 SRAMs)
     - 2.164 (3 SRAMs)
   * - Partitions
     - none
     - 30.831 (4 x 7.708)
   * - Pads
     - 0.000
     - 0.000
   * - Total
     - 7.708
     - 48.448

.. list-table:: Own cells by kind
   :header-rows: 1

   * - Kind
     - brr_beam
     - brr_top
   * - Internal
     - 5.404
     - 12.450
   * - Switching
     - 2.297
     - 5.158
   * - Leakage
     - 0.007
     - 0.009
