Run lane-06
===========

State ``efa62ffffdd0b3c9``, outline 213.840 x 136.000 um, 90826 cells of 14169.5 um2, utilization 0.650, final overflow 0.0969. Slacks are at the slow corner in ps, with placement parasitics and ideal clocks.

.. list-table::
   :header-rows: 1

   * - stage
     - mode
     - setup WNS
     - setup TNS
     - hold WNS
   * - 3_3_place_gp
     - func
     - -67.4
     - -7024.4
     - -6.8
   * - 3_3_place_gp
     - capture
     - -67.4
     - -7024.4
     - -6.8
   * - 3_3_place_gp
     - mbist
     - -67.4
     - -7024.4
     - -6.8
   * - 3_3_place_gp
     - shift
     - 1496.3
     - 0.0
     - -6.8
   * - 3_place
     - func
     - -0.2
     - -0.3
     - -6.8
   * - 3_place
     - capture
     - -0.2
     - -0.3
     - -6.8
   * - 3_place
     - mbist
     - -0.2
     - -0.3
     - -6.8
   * - 3_place
     - shift
     - 1471.0
     - 0.0
     - -6.8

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
     - -67.4
     - ``u_carrier.u_freq_estimator.differential[7].u_multiplier.product[3].u_partial.saved_sum[0]$_DFF_P_``
     - ``u_carrier.u_freq_estimator.differential[7].u_multiplier.out_imaginary[13]$_DFF_P_``
     - NOR2x1_ASAP7_75t_R FAx1_ASAP7_75t_R OR2x2_ASAP7_75t_L AO32x1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L MAJx2_ASAP7_75t_L FAx1_ASAP7_75t_R XOR2x1_ASAP7_75t_R
   * - func
     - -66.1
     - ``u_carrier.u_freq_estimator.differential[10].u_multiplier.product[3].u_partial.saved_sum[0]$_DFF_P_``
     - ``u_carrier.u_freq_estimator.differential[10].u_multiplier.out_imaginary[13]$_DFF_P_``
     - NOR2x1_ASAP7_75t_R FAx1_ASAP7_75t_R OR2x2_ASAP7_75t_L AO32x1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L MAJx2_ASAP7_75t_L FAx1_ASAP7_75t_R XOR2x1_ASAP7_75t_R
   * - func
     - -62.4
     - ``u_carrier.u_derotator.rotation[14].u_multiplier.product[2].u_partial.saved_sum[7]$_DFF_P_``
     - ``u_carrier.u_derotator.rotation[14].u_multiplier.out_imaginary[6]$_DFF_P_``
     - INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L FAx1_ASAP7_75t_R FAx1_ASAP7_75t_L FAx1_ASAP7_75t_R FAx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_L
   * - capture
     - -67.4
     - ``u_carrier.u_freq_estimator.differential[7].u_multiplier.product[3].u_partial.saved_sum[0]$_DFF_P_``
     - ``u_carrier.u_freq_estimator.differential[7].u_multiplier.out_imaginary[13]$_DFF_P_``
     - NOR2x1_ASAP7_75t_R FAx1_ASAP7_75t_R OR2x2_ASAP7_75t_L AO32x1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L MAJx2_ASAP7_75t_L FAx1_ASAP7_75t_R XOR2x1_ASAP7_75t_R
   * - capture
     - -66.1
     - ``u_carrier.u_freq_estimator.differential[10].u_multiplier.product[3].u_partial.saved_sum[0]$_DFF_P_``
     - ``u_carrier.u_freq_estimator.differential[10].u_multiplier.out_imaginary[13]$_DFF_P_``
     - NOR2x1_ASAP7_75t_R FAx1_ASAP7_75t_R OR2x2_ASAP7_75t_L AO32x1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L MAJx2_ASAP7_75t_L FAx1_ASAP7_75t_R XOR2x1_ASAP7_75t_R
   * - capture
     - -62.4
     - ``u_carrier.u_derotator.rotation[14].u_multiplier.product[2].u_partial.saved_sum[7]$_DFF_P_``
     - ``u_carrier.u_derotator.rotation[14].u_multiplier.out_imaginary[6]$_DFF_P_``
     - INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L FAx1_ASAP7_75t_R FAx1_ASAP7_75t_L FAx1_ASAP7_75t_R FAx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_L
   * - mbist
     - -67.4
     - ``u_carrier.u_freq_estimator.differential[7].u_multiplier.product[3].u_partial.saved_sum[0]$_DFF_P_``
     - ``u_carrier.u_freq_estimator.differential[7].u_multiplier.out_imaginary[13]$_DFF_P_``
     - NOR2x1_ASAP7_75t_R FAx1_ASAP7_75t_R OR2x2_ASAP7_75t_L AO32x1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L MAJx2_ASAP7_75t_L FAx1_ASAP7_75t_R XOR2x1_ASAP7_75t_R
   * - mbist
     - -66.1
     - ``u_carrier.u_freq_estimator.differential[10].u_multiplier.product[3].u_partial.saved_sum[0]$_DFF_P_``
     - ``u_carrier.u_freq_estimator.differential[10].u_multiplier.out_imaginary[13]$_DFF_P_``
     - NOR2x1_ASAP7_75t_R FAx1_ASAP7_75t_R OR2x2_ASAP7_75t_L AO32x1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L MAJx2_ASAP7_75t_L FAx1_ASAP7_75t_R XOR2x1_ASAP7_75t_R
   * - mbist
     - -62.4
     - ``u_carrier.u_derotator.rotation[14].u_multiplier.product[2].u_partial.saved_sum[7]$_DFF_P_``
     - ``u_carrier.u_derotator.rotation[14].u_multiplier.out_imaginary[6]$_DFF_P_``
     - INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L FAx1_ASAP7_75t_R FAx1_ASAP7_75t_L FAx1_ASAP7_75t_R FAx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_L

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
     - -0.2
     - ``u_carrier.u_freq_estimator.u_angle.x[7][7]$_DFF_P_``
     - ``u_carrier.u_freq_estimator.u_angle.y[8][15]$_DFF_P_``
     - INVx1_ASAP7_75t_SL XNOR2x1_ASAP7_75t_L FAx1_ASAP7_75t_L MAJx2_ASAP7_75t_SL INVx2_ASAP7_75t_SL FAx1_ASAP7_75t_L MAJx2_ASAP7_75t_SL FAx1_ASAP7_75t_L AO21x1_ASAP7_75t_SL AO22x1_ASAP7_75t_SL AOI21x1_ASAP7_75t_SL MAJx2_ASAP7_75t_SL OA22x2_ASAP7_75t_SL FAx1_ASAP7_75t_SL
   * - func
     - -0.1
     - ``u_carrier.u_freq_estimator.differential[12].u_multiplier.out_real[4]$_DFF_P_``
     - ``u_carrier.u_freq_estimator.u_word_real.quarter_sums[63]$_DFF_P_``
     - FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L AO32x1_ASAP7_75t_L AO332x1_ASAP7_75t_R AO21x1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_L MAJx2_ASAP7_75t_R
   * - func
     - 0.0
     - ``u_carrier.u_derotator.rotation[7].u_multiplier.product[1].u_partial.saved_sum[6]$_DFF_P_``
     - ``u_carrier.u_derotator.rotation[7].u_multiplier.out_real[7]$_DFF_P_``
     - FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L AO32x1_ASAP7_75t_L FAx1_ASAP7_75t_L XOR2x1_ASAP7_75t_R
   * - capture
     - -0.2
     - ``u_carrier.u_freq_estimator.u_angle.x[7][7]$_DFF_P_``
     - ``u_carrier.u_freq_estimator.u_angle.y[8][15]$_DFF_P_``
     - INVx1_ASAP7_75t_SL XNOR2x1_ASAP7_75t_L FAx1_ASAP7_75t_L MAJx2_ASAP7_75t_SL INVx2_ASAP7_75t_SL FAx1_ASAP7_75t_L MAJx2_ASAP7_75t_SL FAx1_ASAP7_75t_L AO21x1_ASAP7_75t_SL AO22x1_ASAP7_75t_SL AOI21x1_ASAP7_75t_SL MAJx2_ASAP7_75t_SL OA22x2_ASAP7_75t_SL FAx1_ASAP7_75t_SL
   * - capture
     - -0.1
     - ``u_carrier.u_freq_estimator.differential[12].u_multiplier.out_real[4]$_DFF_P_``
     - ``u_carrier.u_freq_estimator.u_word_real.quarter_sums[63]$_DFF_P_``
     - FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L AO32x1_ASAP7_75t_L AO332x1_ASAP7_75t_R AO21x1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_L MAJx2_ASAP7_75t_R
   * - capture
     - 0.0
     - ``u_carrier.u_derotator.rotation[7].u_multiplier.product[1].u_partial.saved_sum[6]$_DFF_P_``
     - ``u_carrier.u_derotator.rotation[7].u_multiplier.out_real[7]$_DFF_P_``
     - FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L AO32x1_ASAP7_75t_L FAx1_ASAP7_75t_L XOR2x1_ASAP7_75t_R
   * - mbist
     - -0.2
     - ``u_carrier.u_freq_estimator.u_angle.x[7][7]$_DFF_P_``
     - ``u_carrier.u_freq_estimator.u_angle.y[8][15]$_DFF_P_``
     - INVx1_ASAP7_75t_SL XNOR2x1_ASAP7_75t_L FAx1_ASAP7_75t_L MAJx2_ASAP7_75t_SL INVx2_ASAP7_75t_SL FAx1_ASAP7_75t_L MAJx2_ASAP7_75t_SL FAx1_ASAP7_75t_L AO21x1_ASAP7_75t_SL AO22x1_ASAP7_75t_SL AOI21x1_ASAP7_75t_SL MAJx2_ASAP7_75t_SL OA22x2_ASAP7_75t_SL FAx1_ASAP7_75t_SL
   * - mbist
     - -0.1
     - ``u_carrier.u_freq_estimator.differential[12].u_multiplier.out_real[4]$_DFF_P_``
     - ``u_carrier.u_freq_estimator.u_word_real.quarter_sums[63]$_DFF_P_``
     - FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L AO32x1_ASAP7_75t_L AO332x1_ASAP7_75t_R AO21x1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_L MAJx2_ASAP7_75t_R
   * - mbist
     - 0.0
     - ``u_carrier.u_derotator.rotation[7].u_multiplier.product[1].u_partial.saved_sum[6]$_DFF_P_``
     - ``u_carrier.u_derotator.rotation[7].u_multiplier.out_real[7]$_DFF_P_``
     - FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L AO32x1_ASAP7_75t_L FAx1_ASAP7_75t_L XOR2x1_ASAP7_75t_R
