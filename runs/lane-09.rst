Run lane-09
===========

State ``9e678b8fd45aa9d2``, outline 212.112 x 136.000 um, 88815 cells of 14039.8 um2, utilization 0.651, final overflow 0.0961. Slacks are at the slow corner in ps, with placement parasitics and ideal clocks.

Synthesis now keeps the status port registers apart from their equal
twins inside, so every one of them drives its pin alone. All 507 ports are
registered within 25 um of their pins, and every check of the floorplan
passes. The outline is 1.7 um narrower than in lane-08, because the netlist
came out smaller.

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
     - -7726.1
     - -6.9
   * - 3_3_place_gp
     - capture
     - -56.7
     - -7726.1
     - -6.9
   * - 3_3_place_gp
     - mbist
     - -56.7
     - -7726.1
     - -6.9
   * - 3_3_place_gp
     - shift
     - 1148.9
     - 0.0
     - -6.9
   * - 3_place
     - func
     - 1.8
     - 0.0
     - -6.8
   * - 3_place
     - capture
     - 1.8
     - 0.0
     - -6.8
   * - 3_place
     - mbist
     - 1.8
     - 0.0
     - -6.8
   * - 3_place
     - shift
     - 1276.4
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
     - 1.8
     - ``u_carrier.u_freq_estimator.differential[5].u_multiplier.out_real[0]$_DFF_P_``
     - ``u_carrier.u_freq_estimator.u_word_real.quarter_sums[30]$_DFF_P_``
     - FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L AND3x1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L MAJx2_ASAP7_75t_L FAx1_ASAP7_75t_L AO221x1_ASAP7_75t_SL AO331x1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL
   * - func
     - 2.7
     - ``u_carrier.u_phase_estimator.unwrapped[1]$_SDFFE_PP0P_``
     - ``u_carrier.u_derotator.u_phases.indices[22]$_DFF_P_``
     - INVx2_ASAP7_75t_SL AO32x1_ASAP7_75t_SL INVx2_ASAP7_75t_SL OR2x2_ASAP7_75t_SL MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_R OA21x2_ASAP7_75t_R OA222x2_ASAP7_75t_L OA22x2_ASAP7_75t_L FAx1_ASAP7_75t_L MAJx2_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_SL
   * - func
     - 4.0
     - ``u_release.out_data[116]$_DFF_P_``
     - ``out_data[116]``
     - INVx2_ASAP7_75t_SL
   * - capture
     - 1.8
     - ``u_carrier.u_freq_estimator.differential[5].u_multiplier.out_real[0]$_DFF_P_``
     - ``u_carrier.u_freq_estimator.u_word_real.quarter_sums[30]$_DFF_P_``
     - FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L AND3x1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L MAJx2_ASAP7_75t_L FAx1_ASAP7_75t_L AO221x1_ASAP7_75t_SL AO331x1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL
   * - capture
     - 2.7
     - ``u_carrier.u_phase_estimator.unwrapped[1]$_SDFFE_PP0P_``
     - ``u_carrier.u_derotator.u_phases.indices[22]$_DFF_P_``
     - INVx2_ASAP7_75t_SL AO32x1_ASAP7_75t_SL INVx2_ASAP7_75t_SL OR2x2_ASAP7_75t_SL MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_R OA21x2_ASAP7_75t_R OA222x2_ASAP7_75t_L OA22x2_ASAP7_75t_L FAx1_ASAP7_75t_L MAJx2_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_SL
   * - capture
     - 4.0
     - ``u_release.out_data[116]$_DFF_P_``
     - ``out_data[116]``
     - INVx2_ASAP7_75t_SL
   * - mbist
     - 1.8
     - ``u_carrier.u_freq_estimator.differential[5].u_multiplier.out_real[0]$_DFF_P_``
     - ``u_carrier.u_freq_estimator.u_word_real.quarter_sums[30]$_DFF_P_``
     - FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L AND3x1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L MAJx2_ASAP7_75t_L FAx1_ASAP7_75t_L AO221x1_ASAP7_75t_SL AO331x1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL
   * - mbist
     - 2.7
     - ``u_carrier.u_phase_estimator.unwrapped[1]$_SDFFE_PP0P_``
     - ``u_carrier.u_derotator.u_phases.indices[22]$_DFF_P_``
     - INVx2_ASAP7_75t_SL AO32x1_ASAP7_75t_SL INVx2_ASAP7_75t_SL OR2x2_ASAP7_75t_SL MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_R OA21x2_ASAP7_75t_R OA222x2_ASAP7_75t_L OA22x2_ASAP7_75t_L FAx1_ASAP7_75t_L MAJx2_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_SL
   * - mbist
     - 4.0
     - ``u_release.out_data[116]$_DFF_P_``
     - ``out_data[116]``
     - INVx2_ASAP7_75t_SL
