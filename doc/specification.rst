Crosstalk canceller specification
=================================

.. This draft holds the sections that the RTL, the model and the testbench are built from. The rest of the plan follows.

Number formats
--------------

All values are two's complement integers. ``sat16`` clamps to the symmetric range -32767 to 32767. ``>>>`` is an arithmetic shift right.

.. list-table::
   :header-rows: 1

   * - Value
     - Width
     - Definition
   * - sample ``x_j``
     - 12-bit I and Q
     - as received
   * - coefficient ``C_ij``
     - 16-bit I and Q
     - fraction of 2^15, so -1 to just under 1
   * - product ``p_ij = C_ij x_j``
     - 29-bit I and Q
     - ``pI = CI xI - CQ xQ``, ``pQ = CI xQ + CQ xI``
   * - partial sum ``P_i``
     - 32-bit I and Q
     - sum over the columns ``j`` = 0 to ``TONES - 1``
   * - output ``y_i``
     - 16-bit I and Q
     - ``sat16(x_i - ((P_i + 2^14) >>> 15))``, per part
   * - reference ``r_ih``
     - 16-bit I and Q
     - from the trace RAM, state ``h``
   * - kernel ``k_i``
     - 17-bit I and Q
     - ``r_i1 - r_i0``
   * - integrator term
     - 34-bit
     - ``Re(y_i conj(k_i)) = yI kI + yQ kQ``
   * - integral ``A_i``
     - 40-bit
     - sum of the terms over ``s`` = 0 to 63
   * - decision ``d_i``
     - 1 bit
     - 1 when ``A_i >>> 8``, taken as a signed value, is greater than ``THRESHOLD_i``
   * - error ``e_ih``
     - 16-bit I and Q
     - ``sat16(y_i - r_ih)``, per part
   * - gradient term ``g_ijh = e_ih conj(x_j)``
     - 29-bit I and Q, sent as 32
     - ``gI = eI xI + eQ xQ``, ``gQ = eQ xI - eI xQ``
   * - gradient sum ``G_ijh``
     - 32-bit I and Q
     - sum of ``g_ijh`` over ``s`` = 0, 4, ... 60 (16 terms), which cannot overflow
   * - delta ``D_ij``
     - 16-bit I and Q
     - ``sat16((G + R) >>> step)`` in 33 bits, with ``R = 2^(step - 1)`` for a step of 1 or more and 0 for a step of 0
   * - new coefficient
     - 16-bit I and Q
     - ``C_ij + D_ij``, clamped to -32768 to 32767, per part

The decisions use the integrals of the shot's own 64 vectors, taken with the coefficients that were in force during the shot. The LMS update uses, for each tone ``i``, the sums of one hypothesis ``h_i``: the label of tone ``i`` in a calibration shot, or the decision ``d_i`` of the same shot in a tracking shot. It writes ``C_ij + D_ij`` for every ``i`` and ``j`` below ``TONES``, once per shot, when ``LMS_CONTROL`` enables it. An abandoned shot makes no update.

Lane and spine buses
--------------------

Each lane connects to its spine slice by the buses below. All are synchronous to ``core_clk`` and registered on the sending side. Widths are for ``TONES`` = 8.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir at lane
     - Description
   * - ``ref_req``, ``ref_index[5:0]``
     - out
     - One-cycle request for the references of sample ``s`` = ``ref_index``.
   * - ``ref_valid``, ``ref_data[63:0]``
     - in
     - ``TONES`` beats in tone order, one tone per beat, in the trace word's 64-bit tone layout. The beats need not be in consecutive cycles.
   * - ``grad_valid``, ``grad_index[6:0]``, ``grad_data[63:0]``
     - out
     - One gradient term: index ``{h, i[2:0], j[2:0]}``, ``[63:32]`` I and ``[31:0]`` Q, sign-extended.
   * - ``grad_first``
     - out
     - With ``grad_valid``: the term belongs to ``s`` = 0, so the slice writes it instead of adding it.
   * - ``grad_last``
     - out
     - With ``grad_valid``: the last term of the shot (``s`` = 60).
   * - ``upd_valid``, ``upd_op[1:0]``, ``upd_addr[5:0]``, ``upd_data[31:0]``
     - in
     - One write per cycle. Op 0 adds the delta ``upd_data`` (``[31:16]`` I, ``[15:0]`` Q) to coefficient ``upd_addr``, op 1 loads it, op 2 writes lane register ``upd_addr``, op 3 reads coefficient ``upd_addr``.
   * - ``upd_arm``
     - in
     - The slice holds at least one queued shot command.
   * - ``upd_busy``
     - in
     - The slice has a coefficient update pending or running.
   * - ``upd_link_reset``
     - in
     - One-cycle pulse: start a link reset.
   * - ``dec_start``
     - out
     - One-cycle pulse: a window was accepted and the head command starts.
   * - ``dec_drop``
     - out
     - One-cycle pulse: an armed window was dropped. ``dec_flags[0]`` gives the cause (0 too soon, 1 update running).
   * - ``dec_unarmed``
     - out
     - One-cycle pulse: a window came with ``upd_arm`` low.
   * - ``dec_valid``, ``dec_bits[7:0]``, ``dec_flags[2:0]``
     - out
     - End of the running shot. ``dec_flags[0]`` abandoned, ``[1]`` clock lost (with ``[0]``), ``[2]`` framing error in the shot. ``dec_bits`` is 0 when abandoned.
   * - ``dec_link_up``
     - out
     - The link is up: both sides of the elastic buffer are out of reset.
   * - ``dec_read_valid``, ``dec_read_data[31:0]``
     - out
     - Answer to an op 3 read, ``[31:16]`` I and ``[15:0]`` Q.

The slice sends the delta of ``C_ij`` as op 0. A delta of 0 may be skipped. The lane applies the write at the clock edge that takes it, so a multiplier read in the same cycle gets the old value.

Resets
------

Every flop has a synchronous reset or none, so clocks must run during reset.

``rst_n`` is synchronized into ``core_clk`` by two flops at the top, then goes through one register stage to every lane and slice. It must be held low for at least 16 ``core_clk`` cycles. It resets the whole core-clock domain: queues, shots, counters, coefficients, thresholds and LMS settings. The trace RAM and the accumulator RAM keep their contents. Nothing is reported for a shot that ``rst_n`` cuts short.

The lane's link reset covers the converter-clock domain, the core side of the elastic buffer and the deframer. It is requested by ``rst_n``, by ``upd_link_reset`` and by the watchdog. The core side holds its request until the converter-clock side acknowledges it through a synchronizer, then drops it, and leaves its own reset only when it sees the acknowledgement fall. Both pointers therefore restart together, and a converter clock that is stopped, or starts only after ``rst_n`` has ended, leaves the link down until the clock runs. The link is up from the cycle the core side leaves reset. The handshake takes about four converter-clock periods plus four core cycles, so a request needs no minimum length.

The watchdog runs while the link is up and the deframer is aligned. When no elastic-buffer word arrives for 16 core cycles it declares the converter clock lost: a running shot is abandoned and the link reset is requested.
