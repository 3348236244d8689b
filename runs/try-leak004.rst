Run try-leak004
===============

State ``f8a48ae9ee48c08a``, 128548 cells of 20502.5 um2, utilization 0.652, final overflow 0.0987. Slacks are at the slow corner in ps, with placement parasitics and ideal clocks.

.. list-table::
   :header-rows: 1

   * - stage
     - mode
     - setup WNS
     - setup TNS
     - hold WNS
   * - 3_3_place_gp
     - func
     - -246.4
     - -90455.2
     - -7.3
   * - 3_3_place_gp
     - capture
     - -246.4
     - -90455.2
     - -7.3
   * - 3_3_place_gp
     - mbist
     - -246.4
     - -90455.2
     - -7.3
   * - 3_3_place_gp
     - shift
     - 2412.6
     - 0.0
     - -7.3
   * - 3_place
     - func
     - -250.5
     - -167197.9
     - -7.4
   * - 3_place
     - capture
     - -250.5
     - -167228.5
     - -7.4
   * - 3_place
     - mbist
     - -250.5
     - -167195.5
     - -7.4
   * - 3_place
     - shift
     - 2529.7
     - 0.0
     - -7.4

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
     - -246.4
     - ``u_carrier.u_freq_estimator.filtered[0]$_SDFFE_PP0P_``
     - ``u_carrier.u_freq_estimator.filtered[15]$_SDFFE_PP0P_``
     - OR2x2_ASAP7_75t_R FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_R FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_R FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_R FAx1_ASAP7_75t_R XOR2x2_ASAP7_75t_R OA22x2_ASAP7_75t_R NOR2xp67_ASAP7_75t_SL
   * - func
     - -238.4
     - ``u_carrier.u_freq_estimator.filtered[0]$_SDFFE_PP0P_``
     - ``u_carrier.u_freq_estimator.filtered[14]$_SDFFE_PP0P_``
     - OR2x2_ASAP7_75t_R FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_R FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_R FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_R FAx1_ASAP7_75t_R AO32x1_ASAP7_75t_R AND2x2_ASAP7_75t_L
   * - func
     - -225.8
     - ``u_carrier.u_phase_estimator.u_word_real.out_sum[0]$_DFF_P_``
     - ``u_carrier.u_phase_estimator.block_real[14]$_SDFFE_PP0P_``
     - INVx1_ASAP7_75t_SL AND3x1_ASAP7_75t_L FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_R FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL NOR2x1_ASAP7_75t_R OR2x2_ASAP7_75t_R AO21x1_ASAP7_75t_L INVx1_ASAP7_75t_SL OA33x2_ASAP7_75t_R OR3x1_ASAP7_75t_R NOR2xp67_ASAP7_75t_L XOR2x2_ASAP7_75t_R OA22x2_ASAP7_75t_R NOR2xp67_ASAP7_75t_SL
   * - capture
     - -246.4
     - ``u_carrier.u_freq_estimator.filtered[0]$_SDFFE_PP0P_``
     - ``u_carrier.u_freq_estimator.filtered[15]$_SDFFE_PP0P_``
     - OR2x2_ASAP7_75t_R FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_R FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_R FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_R FAx1_ASAP7_75t_R XOR2x2_ASAP7_75t_R OA22x2_ASAP7_75t_R NOR2xp67_ASAP7_75t_SL
   * - capture
     - -238.4
     - ``u_carrier.u_freq_estimator.filtered[0]$_SDFFE_PP0P_``
     - ``u_carrier.u_freq_estimator.filtered[14]$_SDFFE_PP0P_``
     - OR2x2_ASAP7_75t_R FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_R FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_R FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_R FAx1_ASAP7_75t_R AO32x1_ASAP7_75t_R AND2x2_ASAP7_75t_L
   * - capture
     - -225.8
     - ``u_carrier.u_phase_estimator.u_word_real.out_sum[0]$_DFF_P_``
     - ``u_carrier.u_phase_estimator.block_real[14]$_SDFFE_PP0P_``
     - INVx1_ASAP7_75t_SL AND3x1_ASAP7_75t_L FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_R FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL NOR2x1_ASAP7_75t_R OR2x2_ASAP7_75t_R AO21x1_ASAP7_75t_L INVx1_ASAP7_75t_SL OA33x2_ASAP7_75t_R OR3x1_ASAP7_75t_R NOR2xp67_ASAP7_75t_L XOR2x2_ASAP7_75t_R OA22x2_ASAP7_75t_R NOR2xp67_ASAP7_75t_SL
   * - mbist
     - -246.4
     - ``u_carrier.u_freq_estimator.filtered[0]$_SDFFE_PP0P_``
     - ``u_carrier.u_freq_estimator.filtered[15]$_SDFFE_PP0P_``
     - OR2x2_ASAP7_75t_R FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_R FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_R FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_R FAx1_ASAP7_75t_R XOR2x2_ASAP7_75t_R OA22x2_ASAP7_75t_R NOR2xp67_ASAP7_75t_SL
   * - mbist
     - -238.4
     - ``u_carrier.u_freq_estimator.filtered[0]$_SDFFE_PP0P_``
     - ``u_carrier.u_freq_estimator.filtered[14]$_SDFFE_PP0P_``
     - OR2x2_ASAP7_75t_R FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_R FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_R FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_R FAx1_ASAP7_75t_R AO32x1_ASAP7_75t_R AND2x2_ASAP7_75t_L
   * - mbist
     - -225.8
     - ``u_carrier.u_phase_estimator.u_word_real.out_sum[0]$_DFF_P_``
     - ``u_carrier.u_phase_estimator.block_real[14]$_SDFFE_PP0P_``
     - INVx1_ASAP7_75t_SL AND3x1_ASAP7_75t_L FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_R FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL NOR2x1_ASAP7_75t_R OR2x2_ASAP7_75t_R AO21x1_ASAP7_75t_L INVx1_ASAP7_75t_SL OA33x2_ASAP7_75t_R OR3x1_ASAP7_75t_R NOR2xp67_ASAP7_75t_L XOR2x2_ASAP7_75t_R OA22x2_ASAP7_75t_R NOR2xp67_ASAP7_75t_SL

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
     - -250.5
     - ``u_carrier.u_freq_estimator.filtered[0]$_SDFFE_PP0P_``
     - ``u_carrier.u_freq_estimator.filtered[15]$_SDFFE_PP0P_``
     - OR2x2_ASAP7_75t_R FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_R FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_R FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_R FAx1_ASAP7_75t_R XOR2x2_ASAP7_75t_R OA22x2_ASAP7_75t_R NOR2xp67_ASAP7_75t_SL
   * - func
     - -243.5
     - ``u_carrier.u_phase_estimator.u_word_imaginary.quarter_sums[1]$_DFF_P_``
     - ``u_carrier.u_phase_estimator.u_word_imaginary.out_sum[10]$_DFF_P_``
     - FAx1_ASAP7_75t_R OR2x2_ASAP7_75t_R FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_SL FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_SL FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_SL FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_SL FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_SL MAJx2_ASAP7_75t_R FAx1_ASAP7_75t_L OA21x2_ASAP7_75t_R XOR2x1_ASAP7_75t_R
   * - func
     - -240.9
     - ``u_carrier.u_freq_estimator.filtered[0]$_SDFFE_PP0P_``
     - ``u_carrier.u_freq_estimator.filtered[14]$_SDFFE_PP0P_``
     - OR2x2_ASAP7_75t_R FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_R FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_R FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_R FAx1_ASAP7_75t_R AO32x1_ASAP7_75t_R AND2x2_ASAP7_75t_L
   * - capture
     - -250.5
     - ``u_carrier.u_freq_estimator.filtered[0]$_SDFFE_PP0P_``
     - ``u_carrier.u_freq_estimator.filtered[15]$_SDFFE_PP0P_``
     - OR2x2_ASAP7_75t_R FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_R FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_R FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_R FAx1_ASAP7_75t_R XOR2x2_ASAP7_75t_R OA22x2_ASAP7_75t_R NOR2xp67_ASAP7_75t_SL
   * - capture
     - -243.5
     - ``u_carrier.u_phase_estimator.u_word_imaginary.quarter_sums[1]$_DFF_P_``
     - ``u_carrier.u_phase_estimator.u_word_imaginary.out_sum[10]$_DFF_P_``
     - FAx1_ASAP7_75t_R OR2x2_ASAP7_75t_R FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_SL FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_SL FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_SL FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_SL FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_SL MAJx2_ASAP7_75t_R FAx1_ASAP7_75t_L OA21x2_ASAP7_75t_R XOR2x1_ASAP7_75t_R
   * - capture
     - -240.9
     - ``u_carrier.u_freq_estimator.filtered[0]$_SDFFE_PP0P_``
     - ``u_carrier.u_freq_estimator.filtered[14]$_SDFFE_PP0P_``
     - OR2x2_ASAP7_75t_R FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_R FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_R FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_R FAx1_ASAP7_75t_R AO32x1_ASAP7_75t_R AND2x2_ASAP7_75t_L
   * - mbist
     - -250.5
     - ``u_carrier.u_freq_estimator.filtered[0]$_SDFFE_PP0P_``
     - ``u_carrier.u_freq_estimator.filtered[15]$_SDFFE_PP0P_``
     - OR2x2_ASAP7_75t_R FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_R FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_R FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_R FAx1_ASAP7_75t_R XOR2x2_ASAP7_75t_R OA22x2_ASAP7_75t_R NOR2xp67_ASAP7_75t_SL
   * - mbist
     - -243.5
     - ``u_carrier.u_phase_estimator.u_word_imaginary.quarter_sums[1]$_DFF_P_``
     - ``u_carrier.u_phase_estimator.u_word_imaginary.out_sum[10]$_DFF_P_``
     - FAx1_ASAP7_75t_R OR2x2_ASAP7_75t_R FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_SL FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_SL FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_SL FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_SL FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_SL MAJx2_ASAP7_75t_R FAx1_ASAP7_75t_L OA21x2_ASAP7_75t_R XOR2x1_ASAP7_75t_R
   * - mbist
     - -240.9
     - ``u_carrier.u_freq_estimator.filtered[0]$_SDFFE_PP0P_``
     - ``u_carrier.u_freq_estimator.filtered[14]$_SDFFE_PP0P_``
     - OR2x2_ASAP7_75t_R FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_R FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_R FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_R FAx1_ASAP7_75t_R AO32x1_ASAP7_75t_R AND2x2_ASAP7_75t_L
