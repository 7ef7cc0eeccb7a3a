First synthesis and the choice of TONES
=======================================

The lane was synthesized at each accepted tone count to set ``TONES`` before any layout work. The run used Yosys with ``read_slang``, ``synth -flatten``, ``dfflibmap`` and ``abc -D 941`` on the RVT SS libraries, at the RTL of this commit's parent with small stand-ins for the capture flops, the clock gate and the test clock mux. It is an early count without scan flops, buffering or timing repair, so the placed lane will be larger.

.. list-table::
   :header-rows: 1

   * - TONES
     - Cells
     - Cell area (um2)
     - Distance from 26,000 cells
   * - 8
     - 34,674
     - 4,850
     - +8,674
   * - 7
     - 34,514
     - 4,562
     - +8,514
   * - 6
     - 32,637
     - 4,206
     - +6,637

The count moves less with ``TONES`` than the plan assumed. The coefficient file and the integrators scale with the tone count, but the two MAC multipliers, the gradient multiplier, the reference buffer and the control stay the same size, and at 7 tones the MAC still runs four pairs of rows. We set ``TONES`` to 6, which comes nearest the planned 26,000 cells per lane. All three counts are above the plan, so the lane outline is sized from the synthesized area rather than from the plan's 6,000 um2.

At 6 tones a vector takes 24 ns, which is 25.5 core cycles, and the minimum gap between shot windows is 3 vector slots.
