Run lane-10
===========

State ``8a9c404830840cae``, outline 212.112 x 136.000 um, 88893 cells of 14034.3 um2, utilization 0.650, final overflow 0.0961. Slacks are at the slow corner in ps, with placement parasitics and ideal clocks.

.. list-table::
   :header-rows: 1

   * - stage
     - mode
     - setup WNS
     - setup TNS
     - hold WNS
   * - 3_3_place_gp
     - func
     - -56.7
     - -7570.4
     - -6.9
   * - 3_3_place_gp
     - capture
     - -56.7
     - -7570.4
     - -6.9
   * - 3_3_place_gp
     - mbist
     - -56.7
     - -7570.4
     - -6.9
   * - 3_3_place_gp
     - shift
     - 1148.9
     - 0.0
     - -6.9
   * - 3_place
     - func
     - 11.8
     - 0.0
     - -7.0
   * - 3_place
     - capture
     - 11.8
     - 0.0
     - -7.0
   * - 3_place
     - mbist
     - 11.8
     - 0.0
     - -7.0
   * - 3_place
     - shift
     - 1060.5
     - 0.0
     - -7.0

Worst paths, global placement, before repair
--------------------------------------------

.. list-table::
   :header-rows: 1

   * - mode
     - slack
     - start
     - end
     - cells on the way
   * - func
     - -56.7
     - ``u_carrier.u_freq_estimator.differential[9].u_multiplier.product[2].u_partial.saved_sum[0]$_DFF_P_``
     - ``u_carrier.u_freq_estimator.differential[9].u_multiplier.out_imaginary[13]$_DFF_P_``
     - INVx1_ASAP7_75t_SL NOR2x1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R AO221x1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R FAx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R FAx1_ASAP7_75t_L FAx1_ASAP7_75t_R XNOR2x1_ASAP7_75t_R
   * - func
     - -54.0
     - ``lane_rst_n$_DFF_P_``
     - ``u_mbist.fail[3]$_DFF_P_``
     - INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL INVx13_ASAP7_75t_L INVx1_ASAP7_75t_SL INVx4_ASAP7_75t_L INVx1_ASAP7_75t_SL NOR2xp67_ASAP7_75t_R AO32x1_ASAP7_75t_R
   * - func
     - -51.2
     - ``u_carrier.u_freq_estimator.differential[5].u_multiplier.product[2].u_partial.saved_sum[0]$_DFF_P_``
     - ``u_carrier.u_freq_estimator.differential[5].u_multiplier.out_imaginary[13]$_DFF_P_``
     - INVx1_ASAP7_75t_SL NOR2x1_ASAP7_75t_L FAx1_ASAP7_75t_L OA331x1_ASAP7_75t_L FAx1_ASAP7_75t_R FAx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R XOR2x1_ASAP7_75t_R
   * - capture
     - -56.7
     - ``u_carrier.u_freq_estimator.differential[9].u_multiplier.product[2].u_partial.saved_sum[0]$_DFF_P_``
     - ``u_carrier.u_freq_estimator.differential[9].u_multiplier.out_imaginary[13]$_DFF_P_``
     - INVx1_ASAP7_75t_SL NOR2x1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R AO221x1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R FAx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R FAx1_ASAP7_75t_L FAx1_ASAP7_75t_R XNOR2x1_ASAP7_75t_R
   * - capture
     - -54.0
     - ``lane_rst_n$_DFF_P_``
     - ``u_mbist.fail[3]$_DFF_P_``
     - INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL INVx13_ASAP7_75t_L INVx1_ASAP7_75t_SL INVx4_ASAP7_75t_L INVx1_ASAP7_75t_SL NOR2xp67_ASAP7_75t_R AO32x1_ASAP7_75t_R
   * - capture
     - -51.2
     - ``u_carrier.u_freq_estimator.differential[5].u_multiplier.product[2].u_partial.saved_sum[0]$_DFF_P_``
     - ``u_carrier.u_freq_estimator.differential[5].u_multiplier.out_imaginary[13]$_DFF_P_``
     - INVx1_ASAP7_75t_SL NOR2x1_ASAP7_75t_L FAx1_ASAP7_75t_L OA331x1_ASAP7_75t_L FAx1_ASAP7_75t_R FAx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R XOR2x1_ASAP7_75t_R
   * - mbist
     - -56.7
     - ``u_carrier.u_freq_estimator.differential[9].u_multiplier.product[2].u_partial.saved_sum[0]$_DFF_P_``
     - ``u_carrier.u_freq_estimator.differential[9].u_multiplier.out_imaginary[13]$_DFF_P_``
     - INVx1_ASAP7_75t_SL NOR2x1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R AO221x1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R FAx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R FAx1_ASAP7_75t_L FAx1_ASAP7_75t_R XNOR2x1_ASAP7_75t_R
   * - mbist
     - -54.0
     - ``lane_rst_n$_DFF_P_``
     - ``u_mbist.fail[3]$_DFF_P_``
     - INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL INVx13_ASAP7_75t_L INVx1_ASAP7_75t_SL INVx4_ASAP7_75t_L INVx1_ASAP7_75t_SL NOR2xp67_ASAP7_75t_R AO32x1_ASAP7_75t_R
   * - mbist
     - -51.2
     - ``u_carrier.u_freq_estimator.differential[5].u_multiplier.product[2].u_partial.saved_sum[0]$_DFF_P_``
     - ``u_carrier.u_freq_estimator.differential[5].u_multiplier.out_imaginary[13]$_DFF_P_``
     - INVx1_ASAP7_75t_SL NOR2x1_ASAP7_75t_L FAx1_ASAP7_75t_L OA331x1_ASAP7_75t_L FAx1_ASAP7_75t_R FAx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R XOR2x1_ASAP7_75t_R

Worst paths, placed and repaired
--------------------------------

.. list-table::
   :header-rows: 1

   * - mode
     - slack
     - start
     - end
     - cells on the way
   * - func
     - 11.8
     - ``u_carrier.u_freq_estimator.differential[3].u_multiplier.product[2].u_partial.saved_sum[0]$_DFF_P_``
     - ``u_carrier.u_freq_estimator.differential[3].u_multiplier.out_imaginary[13]$_DFF_P_``
     - INVx1_ASAP7_75t_SL NOR2x1_ASAP7_75t_L FAx1_ASAP7_75t_R FAx1_ASAP7_75t_L OA331x1_ASAP7_75t_L FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L XNOR2x1_ASAP7_75t_L
   * - func
     - 12.5
     - ``u_carrier.u_derotator.rotation[2].u_multiplier.product[2].u_partial.saved_carry[5]$_DFF_P_``
     - ``u_carrier.u_derotator.rotation[2].u_multiplier.out_imaginary[6]$_DFF_P_``
     - INVx1_ASAP7_75t_L FAx1_ASAP7_75t_L AO32x1_ASAP7_75t_L MAJx2_ASAP7_75t_L FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_SL FAx1_ASAP7_75t_L
   * - func
     - 12.8
     - ``u_carrier.u_freq_estimator.u_angle.y[11][0]$_DFF_P_``
     - ``u_carrier.u_freq_estimator.u_angle.y[12][15]$_DFF_P_``
     - INVx1_ASAP7_75t_L NOR2x1_ASAP7_75t_L AO21x1_ASAP7_75t_L FAx1_ASAP7_75t_L MAJx2_ASAP7_75t_L FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL OA332x1_ASAP7_75t_SL FAx1_ASAP7_75t_L AOI21x1_ASAP7_75t_SL OAI22x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL INVx1_ASAP7_75t_SL OA22x2_ASAP7_75t_L XNOR2x1_ASAP7_75t_L
   * - capture
     - 11.8
     - ``u_carrier.u_freq_estimator.differential[3].u_multiplier.product[2].u_partial.saved_sum[0]$_DFF_P_``
     - ``u_carrier.u_freq_estimator.differential[3].u_multiplier.out_imaginary[13]$_DFF_P_``
     - INVx1_ASAP7_75t_SL NOR2x1_ASAP7_75t_L FAx1_ASAP7_75t_R FAx1_ASAP7_75t_L OA331x1_ASAP7_75t_L FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L XNOR2x1_ASAP7_75t_L
   * - capture
     - 12.5
     - ``u_carrier.u_derotator.rotation[2].u_multiplier.product[2].u_partial.saved_carry[5]$_DFF_P_``
     - ``u_carrier.u_derotator.rotation[2].u_multiplier.out_imaginary[6]$_DFF_P_``
     - INVx1_ASAP7_75t_L FAx1_ASAP7_75t_L AO32x1_ASAP7_75t_L MAJx2_ASAP7_75t_L FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_SL FAx1_ASAP7_75t_L
   * - capture
     - 12.8
     - ``u_carrier.u_freq_estimator.u_angle.y[11][0]$_DFF_P_``
     - ``u_carrier.u_freq_estimator.u_angle.y[12][15]$_DFF_P_``
     - INVx1_ASAP7_75t_L NOR2x1_ASAP7_75t_L AO21x1_ASAP7_75t_L FAx1_ASAP7_75t_L MAJx2_ASAP7_75t_L FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL OA332x1_ASAP7_75t_SL FAx1_ASAP7_75t_L AOI21x1_ASAP7_75t_SL OAI22x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL INVx1_ASAP7_75t_SL OA22x2_ASAP7_75t_L XNOR2x1_ASAP7_75t_L
   * - mbist
     - 11.8
     - ``u_carrier.u_freq_estimator.differential[3].u_multiplier.product[2].u_partial.saved_sum[0]$_DFF_P_``
     - ``u_carrier.u_freq_estimator.differential[3].u_multiplier.out_imaginary[13]$_DFF_P_``
     - INVx1_ASAP7_75t_SL NOR2x1_ASAP7_75t_L FAx1_ASAP7_75t_R FAx1_ASAP7_75t_L OA331x1_ASAP7_75t_L FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L XNOR2x1_ASAP7_75t_L
   * - mbist
     - 12.5
     - ``u_carrier.u_derotator.rotation[2].u_multiplier.product[2].u_partial.saved_carry[5]$_DFF_P_``
     - ``u_carrier.u_derotator.rotation[2].u_multiplier.out_imaginary[6]$_DFF_P_``
     - INVx1_ASAP7_75t_L FAx1_ASAP7_75t_L AO32x1_ASAP7_75t_L MAJx2_ASAP7_75t_L FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_SL FAx1_ASAP7_75t_L
   * - mbist
     - 12.8
     - ``u_carrier.u_freq_estimator.u_angle.y[11][0]$_DFF_P_``
     - ``u_carrier.u_freq_estimator.u_angle.y[12][15]$_DFF_P_``
     - INVx1_ASAP7_75t_L NOR2x1_ASAP7_75t_L AO21x1_ASAP7_75t_L FAx1_ASAP7_75t_L MAJx2_ASAP7_75t_L FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL OA332x1_ASAP7_75t_SL FAx1_ASAP7_75t_L AOI21x1_ASAP7_75t_SL OAI22x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL INVx1_ASAP7_75t_SL OA22x2_ASAP7_75t_L XNOR2x1_ASAP7_75t_L

Clock tree, routing and the first whole sign-off run
----------------------------------------------------

The lane was taken through the clock tree, routing and GDS for the first
time, and the sign-off command ran on it whole (commit ``c194d9c``).

The tree was first built in RVT with the platform's wire estimate: 278 to
300 ps of insertion and a port output 33 ps short at SS
(``u_release.out_data[116]``), because 5% of variation on a 300 ps tree comes
off every port path twice, and because that flop was the last of chain 4 and
also drove the ``scan_out[4]`` wire. Clock buffers in LVT, M5 for the clock
wire estimate and a buffer beside each ``scan_out`` port took the insertion to
219 to 251 ps (skew 32 ps) and the miss to 7.8 ps before routing.

.. list-table::
   :header-rows: 1

   * - figure
     - routed (flow)
     - sign-off
   * - setup WNS at SS, func
     - -2.5 ps (the layout tool's session)
     - +0.9 ps
   * - hold WNS at FF
     - +5.7 ps
     - +4.4 ps
   * - router markers
     - 1 (``core_clk`` via 11 nm outside the die)
     - routing passes
   * - static IR drop
     -
     - VDD 1.38%, VSS 1.13% (limit 0.8%)
   * - comparison with the RTL
     -
     - 3,528 of 17,660 registers unmatched
   * - power at the workload
     -
     - 143.1 mW (TT)

Every other check passed; the run failed only where ``signoff/pending``
still listed a check that now passes. Two faults followed. The drop was
highest in the reserved M6 bands, where only the 0.12 um M5 straps carry
current, so the straps went to 0.216 um at a 3.6 um pitch. Synthesis had
joined equal and constant registers, which the comparison with the RTL
cannot follow, so it now keeps them (``set_keep_registers``). Both changes
are in run lane-11.
