Run lane-01
===========

State ``79573cd3926265a9``, 142412 cells of 22350.2 um2, utilization 0.665, final overflow 0.0998. Slacks are at the slow corner in ps, with placement parasitics and ideal clocks.

.. list-table::
   :header-rows: 1

   * - stage
     - mode
     - setup WNS
     - setup TNS
     - hold WNS
   * - 3_3_place_gp
     - func
     - -164.3
     - -12116.0
     - -10.2
   * - 3_3_place_gp
     - capture
     - -164.3
     - -12161.6
     - -10.2
   * - 3_3_place_gp
     - mbist
     - -164.3
     - -15804.0
     - -10.2
   * - 3_3_place_gp
     - shift
     - 2400.3
     - 0.0
     - -10.2
   * - 3_6_place_repair_timing
     - func
     - -175.4
     - -56844.5
     - 17.4
   * - 3_6_place_repair_timing
     - capture
     - -175.4
     - -57046.2
     - 17.4
   * - 3_6_place_repair_timing
     - mbist
     - -176.7
     - -63090.5
     - 17.4
   * - 3_6_place_repair_timing
     - shift
     - 2558.0
     - 0.0
     - 17.4

Worst func paths, global placement, before repair
-------------------------------------------------

.. list-table::
   :header-rows: 1

   * - slack
     - start
     - end
     - cells on the way
   * - -164.3
     - ``u_carrier.u_phase_estimator.u_word_imaginary.quarter_sums[10]$_DFF_P_``
     - ``u_carrier.u_phase_estimator.u_word_imaginary.out_sum[10]$_DFF_P_``
     - FAx1_ASAP7_75t_R OR2x2_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL MAJx2_ASAP7_75t_SL FAx1_ASAP7_75t_L MAJx2_ASAP7_75t_SL INVxp67_ASAP7_75t_SL
   * - -153.5
     - ``u_carrier.u_phase_estimator.u_word_imaginary.quarter_sums[10]$_DFF_P_``
     - ``u_carrier.u_phase_estimator.u_word_imaginary.out_sum[9]$_DFF_P_``
     - FAx1_ASAP7_75t_R OR2x2_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL MAJx2_ASAP7_75t_SL FAx1_ASAP7_75t_L
   * - -143.0
     - ``u_carrier.u_phase_estimator.u_word_imaginary.quarter_sums[10]$_DFF_P_``
     - ``u_carrier.u_phase_estimator.u_word_imaginary.out_sum[8]$_DFF_P_``
     - FAx1_ASAP7_75t_R OR2x2_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL MAJx2_ASAP7_75t_SL FAx1_ASAP7_75t_R XOR2x1_ASAP7_75t_L
   * - -127.3
     - ``u_carrier.u_phase_estimator.u_word_imaginary.quarter_sums[10]$_DFF_P_``
     - ``u_carrier.u_phase_estimator.u_word_imaginary.out_sum[7]$_DFF_P_``
     - FAx1_ASAP7_75t_R OR2x2_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL MAJx2_ASAP7_75t_SL FAx1_ASAP7_75t_R
   * - -109.7
     - ``u_carrier.u_phase_estimator.rotation[9].u_multiplier.out_imaginary[1]$_DFF_P_``
     - ``u_carrier.u_phase_estimator.u_word_imaginary.quarter_sums[26]$_DFF_P_``
     - FAx1_ASAP7_75t_R OR2x2_ASAP7_75t_L FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_SL FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL MAJx2_ASAP7_75t_L FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_SL FAx1_ASAP7_75t_L XOR2x1_ASAP7_75t_L

Worst func paths, placed and repaired
-------------------------------------

.. list-table::
   :header-rows: 1

   * - slack
     - start
     - end
     - cells on the way
   * - -175.4
     - ``u_mbist.compare_background$_DFF_P_``
     - ``u_mbist.mismatch[2]$_DFF_P_``
     - INVx2_ASAP7_75t_SL INVx1_ASAP7_75t_SL HB1xp67_ASAP7_75t_SL INVx2_ASAP7_75t_SL INVxp67_ASAP7_75t_L INVx1_ASAP7_75t_R INVxp33_ASAP7_75t_R OA33x2_ASAP7_75t_R AO21x1_ASAP7_75t_R OR4x1_ASAP7_75t_R OA33x2_ASAP7_75t_R INVx1_ASAP7_75t_SL
   * - -175.3
     - ``u_carrier.u_derotator.rotation[0].turn_index[0]$_DFF_P_``
     - ``u_carrier.u_derotator.rotation[0].turn_cosine[2]$_DFF_P_``
     - HB1xp67_ASAP7_75t_SL INVxp33_ASAP7_75t_SL INVxp33_ASAP7_75t_R INVx1_ASAP7_75t_R AND2x2_ASAP7_75t_R AO21x1_ASAP7_75t_R OA211x2_ASAP7_75t_R AO221x1_ASAP7_75t_R OR4x1_ASAP7_75t_L NOR5xp2_ASAP7_75t_SL NAND3xp33_ASAP7_75t_SL INVxp33_ASAP7_75t_R AO21x1_ASAP7_75t_R
   * - -174.0
     - ``u_carrier.u_freq_estimator.differential[4].u_multiplier.out_imaginary[1]$_DFF_P_``
     - ``u_carrier.u_freq_estimator.u_word_imaginary.quarter_sums[24]$_DFF_P_``
     - FAx1_ASAP7_75t_R OR2x2_ASAP7_75t_R FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVxp33_ASAP7_75t_R FAx1_ASAP7_75t_R INVxp33_ASAP7_75t_R FAx1_ASAP7_75t_R XOR2x2_ASAP7_75t_L
   * - -172.1
     - ``u_carrier.u_derotator.rotation[0].turn_index[0]$_DFF_P_``
     - ``u_carrier.u_derotator.rotation[0].turn_sine[2]$_DFF_P_``
     - HB1xp67_ASAP7_75t_SL INVxp33_ASAP7_75t_SL INVxp33_ASAP7_75t_R INVx1_ASAP7_75t_R AND2x2_ASAP7_75t_R AO21x1_ASAP7_75t_R INVxp33_ASAP7_75t_R AO332x1_ASAP7_75t_R AO331x1_ASAP7_75t_R AO331x1_ASAP7_75t_L AO222x2_ASAP7_75t_R INVxp33_ASAP7_75t_R OA331x1_ASAP7_75t_L
   * - -168.2
     - ``u_carrier.u_freq_estimator.differential[4].u_multiplier.out_imaginary[1]$_DFF_P_``
     - ``u_carrier.u_freq_estimator.u_word_imaginary.quarter_sums[23]$_DFF_P_``
     - FAx1_ASAP7_75t_R OR2x2_ASAP7_75t_R FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVxp33_ASAP7_75t_R FAx1_ASAP7_75t_R INVxp33_ASAP7_75t_R FAx1_ASAP7_75t_R
