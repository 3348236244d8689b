Run lane-02
===========

State ``b9c42ad42cac0ee2``, 130847 cells of 20829.0 um2, utilization 0.654, final overflow 0.0990. Slacks are at the slow corner in ps, with placement parasitics and ideal clocks.

.. list-table::
   :header-rows: 1

   * - stage
     - mode
     - setup WNS
     - setup TNS
     - hold WNS
   * - 3_3_place_gp
     - func
     - -297.4
     - -118353.2
     - -8.1
   * - 3_3_place_gp
     - capture
     - -297.4
     - -118404.0
     - -8.1
   * - 3_3_place_gp
     - mbist
     - -394.4
     - -131866.7
     - -8.1
   * - 3_3_place_gp
     - shift
     - 2414.7
     - 0.0
     - -8.1
   * - 3_place
     - func
     - -265.3
     - -190906.1
     - -8.1
   * - 3_place
     - capture
     - -265.3
     - -190959.0
     - -8.1
   * - 3_place
     - mbist
     - -389.1
     - -204073.6
     - -8.1
   * - 3_place
     - shift
     - 2554.3
     - 0.0
     - -8.1

Worst func paths, global placement, before repair
-------------------------------------------------

.. list-table::
   :header-rows: 1

   * - slack
     - start
     - end
     - cells on the way
   * - -297.4
     - ``u_carrier.u_phase_estimator.u_angle.y[11][17]$_DFF_P_``
     - ``u_carrier.u_phase_estimator.u_angle.y[12][17]$_DFF_P_``
     - BUFx4_ASAP7_75t_L FAx1_ASAP7_75t_R AOI21x1_ASAP7_75t_R FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_L OAI21x1_ASAP7_75t_L MAJx2_ASAP7_75t_L AO22x1_ASAP7_75t_L MAJx2_ASAP7_75t_R XNOR2x1_ASAP7_75t_R
   * - -276.1
     - ``u_carrier.u_phase_estimator.u_angle.x[4][4]$_DFF_P_``
     - ``u_carrier.u_phase_estimator.u_angle.y[5][17]$_DFF_P_``
     - INVx1_ASAP7_75t_SL OA331x1_ASAP7_75t_R FAx1_ASAP7_75t_R AOI21x1_ASAP7_75t_R FAx1_ASAP7_75t_R OA331x1_ASAP7_75t_L FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_R XOR2x1_ASAP7_75t_R
   * - -269.8
     - ``u_carrier.u_phase_estimator.u_angle.y[11][17]$_DFF_P_``
     - ``u_carrier.u_phase_estimator.u_angle.y[12][14]$_DFF_P_``
     - BUFx4_ASAP7_75t_L FAx1_ASAP7_75t_R AOI21x1_ASAP7_75t_R FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_L OAI21x1_ASAP7_75t_L MAJx2_ASAP7_75t_L AO22x1_ASAP7_75t_L INVxp67_ASAP7_75t_SL OA21x2_ASAP7_75t_R AO32x1_ASAP7_75t_R
   * - -264.1
     - ``u_carrier.u_freq_estimator.u_angle.x[8][8]$_DFF_P_``
     - ``u_carrier.u_freq_estimator.u_angle.y[9][17]$_DFF_P_``
     - INVx1_ASAP7_75t_R AOI22x1_ASAP7_75t_R FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL MAJx2_ASAP7_75t_R FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_L FAx1_ASAP7_75t_R AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L AOI21x1_ASAP7_75t_L AO21x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R
   * - -260.1
     - ``u_carrier.u_phase_estimator.u_angle.y[9][17]$_DFF_P_``
     - ``u_carrier.u_phase_estimator.u_angle.y[10][17]$_DFF_P_``
     - BUFx3_ASAP7_75t_SL XOR2x2_ASAP7_75t_R FAx1_ASAP7_75t_R AOI21x1_ASAP7_75t_R FAx1_ASAP7_75t_R OAI21x1_ASAP7_75t_L FAx1_ASAP7_75t_R OAI21x1_ASAP7_75t_L FAx1_ASAP7_75t_L MAJx2_ASAP7_75t_L FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_R XNOR2x1_ASAP7_75t_R

Worst func paths, placed and repaired
-------------------------------------

.. list-table::
   :header-rows: 1

   * - slack
     - start
     - end
     - cells on the way
   * - -265.3
     - ``u_carrier.u_phase_estimator.u_angle.y[2][2]$_DFF_P_``
     - ``u_carrier.u_phase_estimator.u_angle.x[3][17]$_DFF_P_``
     - OR2x2_ASAP7_75t_R AO22x1_ASAP7_75t_R FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL MAJx2_ASAP7_75t_L FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_R FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_R AND3x1_ASAP7_75t_R XNOR2x1_ASAP7_75t_R
   * - -241.4
     - ``u_carrier.u_freq_estimator.differential[13].u_multiplier.out_real[1]$_DFF_P_``
     - ``u_carrier.u_freq_estimator.u_word_real.quarter_sums[63]$_DFF_P_``
     - FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_SL FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_L NOR2xp67_ASAP7_75t_SL FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_L AO21x1_ASAP7_75t_L MAJx2_ASAP7_75t_R FAx1_ASAP7_75t_R OAI21x1_ASAP7_75t_L FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_R
   * - -239.2
     - ``u_carrier.u_phase_estimator.u_angle.y[2][2]$_DFF_P_``
     - ``u_carrier.u_phase_estimator.u_angle.x[3][16]$_DFF_P_``
     - OR2x2_ASAP7_75t_R AO22x1_ASAP7_75t_R FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL MAJx2_ASAP7_75t_L FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_R FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_R NAND2xp67_ASAP7_75t_L AO32x1_ASAP7_75t_R
   * - -235.9
     - ``u_carrier.u_phase_estimator.u_angle.y[4][17]$_DFF_P_``
     - ``u_carrier.u_phase_estimator.u_angle.y[5][17]$_DFF_P_``
     - INVx2_ASAP7_75t_SL OR2x2_ASAP7_75t_R OA331x1_ASAP7_75t_R FAx1_ASAP7_75t_R AOI21x1_ASAP7_75t_L FAx1_ASAP7_75t_R FAx1_ASAP7_75t_L FAx1_ASAP7_75t_R OA331x1_ASAP7_75t_L FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_R XOR2x1_ASAP7_75t_R
   * - -232.9
     - ``u_carrier.u_phase_estimator.u_angle.y[6][17]$_DFF_P_``
     - ``u_carrier.u_phase_estimator.u_angle.y[7][17]$_DFF_P_``
     - BUFx5_ASAP7_75t_SL OA331x1_ASAP7_75t_R FAx1_ASAP7_75t_R FAx1_ASAP7_75t_L AOI21x1_ASAP7_75t_L FAx1_ASAP7_75t_L FAx1_ASAP7_75t_R OAI21x1_ASAP7_75t_L MAJx2_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_L FAx1_ASAP7_75t_R OAI22x1_ASAP7_75t_L OAI21x1_ASAP7_75t_R MAJx2_ASAP7_75t_R XOR2x1_ASAP7_75t_R
