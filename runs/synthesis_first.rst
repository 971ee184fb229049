First synthesis and the FIR unit count
======================================

The first synthesis of the full chip, with every unit and all nine macros, gave 62,922 cells at the slow corner in 15 s. The plan expected about 32,000.

.. list-table::
   :header-rows: 1

   * - unit
     - first run
     - CIC as half-band stages
   * - ``u_fir``
     - 17,039
     - 17,054
   * - ``u_cic``
     - 14,326
     - 6,962
   * - ``u_tune``
     - 7,799
     - 7,751
   * - ``u_mixer``
     - 5,970
     - 5,929
   * - ``u_position``
     - 4,930
     - 4,997
   * - ``u_mbist``
     - 2,447
     - 2,402
   * - ``u_dn_link``
     - 2,249
     - 2,248
   * - ``u_up_link``
     - 2,007
     - 2,052
   * - ``u_adc_fifo``
     - 1,782
     - 1,747
   * - ``u_regs``
     - 1,777
     - 1,778
   * - ``u_buffers``
     - 1,673
     - 1,653
   * - ``u_turn_tracker``
     - 719
     - 717
   * - rest (capture, reset synchronizers, scan port, pads)
     - 204
     - 204
   * - total
     - 62,922
     - 55,494

The CIC was first written as literal integrators and combs on all eight streams at once. Its order-4, decimate-by-4 response is the same as two 1-4-6-4-1 half-band stages, each decimating by 2, and the 24-bit wrapping state only ever shows through the comb output, which always fits. With stream pairs sharing one datapath (words come at most every other cycle) the CIC fell from 14,326 to 6,962 cells with bit-exact outputs.

``FIR_MACS`` was then chosen from trial syntheses of the FIR alone: 18.6k cells at 3, 15.8k at 4, 34.1k at 5 and 31.4k at 6. At 3 units the lanes must carry a product pair across cycles and the tap limit falls to 40 at S = 44, so 4 units give both the smallest FIR and the count nearest 32,000. ``FIR_MACS`` stays at 4.

The count stays 1.7 times the plan's estimate. Most of it is flip-flops: 1,600 FIR partial sums that the specification keeps in flip-flops, 1,001 in the CIC, 928 in the two crossing FIFOs, and the registered SRAM read data. The size check allows 1.5 times the limits' 64,000 cells, so it passes.

Synthesis's own estimate at the slow corner missed the core period by up to 1.29 ns in the CORDIC units of ``position``, the tune estimator's butterfly product and the CIC. Placement with repair closed all of these (see :doc:`placement_first`).
