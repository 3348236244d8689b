Run lane-15
===========

State ``816bec02cf9d8c25``, outline 221.184 x 136.000 um, 94985 cells of 14761.4 um2, utilization 0.648, final overflow 0.0939. Slacks are at the slow corner in ps, with placement parasitics and ideal clocks.

.. list-table::
   :header-rows: 1

   * - stage
     - mode
     - setup WNS
     - setup TNS
     - hold WNS
   * - 3_3_place_gp
     - func
     - -50.0
     - -4759.8
     - -6.9
   * - 3_3_place_gp
     - capture
     - -50.0
     - -4759.8
     - -6.9
   * - 3_3_place_gp
     - mbist
     - -50.0
     - -4759.8
     - -6.9
   * - 3_3_place_gp
     - shift
     - 783.2
     - 0.0
     - -6.9
   * - 3_place
     - func
     - -0.2
     - -0.2
     - -6.4
   * - 3_place
     - capture
     - -0.2
     - -0.2
     - -6.4
   * - 3_place
     - mbist
     - -0.2
     - -0.2
     - -6.4
   * - 3_place
     - shift
     - 995.1
     - 0.0
     - -6.4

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
     - -50.0
     - ``run_rst_n[0]$_SDFF_PP0_``
     - ``u_acquisition.settled$_DFFE_PP_``
     - INVx1_ASAP7_75t_L INVx2_ASAP7_75t_L BUFx4_ASAP7_75t_R NOR2x1_ASAP7_75t_R OR2x2_ASAP7_75t_L INVx1_ASAP7_75t_L AND5x1_ASAP7_75t_R AO32x1_ASAP7_75t_R
   * - func
     - -45.3
     - ``u_carrier.u_freq_estimator.differential[10].u_multiplier.product[1].u_partial.saved_sum[0]$_DFF_P_``
     - ``u_carrier.u_freq_estimator.differential[10].u_multiplier.out_real[12]$_DFF_P_``
     - OR2x2_ASAP7_75t_L FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL OR3x1_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R
   * - func
     - -40.4
     - ``u_carrier.u_freq_estimator.differential[10].u_multiplier.product[1].u_partial.saved_sum[0]$_DFF_P_``
     - ``u_carrier.u_freq_estimator.differential[10].u_multiplier.out_real[13]$_DFF_P_``
     - OR2x2_ASAP7_75t_L FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL OR3x1_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R XNOR2x1_ASAP7_75t_L
   * - capture
     - -50.0
     - ``run_rst_n[0]$_SDFF_PP0_``
     - ``u_acquisition.settled$_DFFE_PP_``
     - INVx1_ASAP7_75t_L INVx2_ASAP7_75t_L BUFx4_ASAP7_75t_R NOR2x1_ASAP7_75t_R OR2x2_ASAP7_75t_L INVx1_ASAP7_75t_L AND5x1_ASAP7_75t_R AO32x1_ASAP7_75t_R
   * - capture
     - -45.3
     - ``u_carrier.u_freq_estimator.differential[10].u_multiplier.product[1].u_partial.saved_sum[0]$_DFF_P_``
     - ``u_carrier.u_freq_estimator.differential[10].u_multiplier.out_real[12]$_DFF_P_``
     - OR2x2_ASAP7_75t_L FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL OR3x1_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R
   * - capture
     - -40.4
     - ``u_carrier.u_freq_estimator.differential[10].u_multiplier.product[1].u_partial.saved_sum[0]$_DFF_P_``
     - ``u_carrier.u_freq_estimator.differential[10].u_multiplier.out_real[13]$_DFF_P_``
     - OR2x2_ASAP7_75t_L FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL OR3x1_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R XNOR2x1_ASAP7_75t_L
   * - mbist
     - -50.0
     - ``run_rst_n[0]$_SDFF_PP0_``
     - ``u_acquisition.settled$_DFFE_PP_``
     - INVx1_ASAP7_75t_L INVx2_ASAP7_75t_L BUFx4_ASAP7_75t_R NOR2x1_ASAP7_75t_R OR2x2_ASAP7_75t_L INVx1_ASAP7_75t_L AND5x1_ASAP7_75t_R AO32x1_ASAP7_75t_R
   * - mbist
     - -45.3
     - ``u_carrier.u_freq_estimator.differential[10].u_multiplier.product[1].u_partial.saved_sum[0]$_DFF_P_``
     - ``u_carrier.u_freq_estimator.differential[10].u_multiplier.out_real[12]$_DFF_P_``
     - OR2x2_ASAP7_75t_L FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL OR3x1_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R
   * - mbist
     - -40.4
     - ``u_carrier.u_freq_estimator.differential[10].u_multiplier.product[1].u_partial.saved_sum[0]$_DFF_P_``
     - ``u_carrier.u_freq_estimator.differential[10].u_multiplier.out_real[13]$_DFF_P_``
     - OR2x2_ASAP7_75t_L FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL OR3x1_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R XNOR2x1_ASAP7_75t_L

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
     - ``u_carrier.u_phase_estimator.rotation[10].u_multiplier.product[2].u_partial.saved_sum[4]$_DFF_P_``
     - ``u_carrier.u_phase_estimator.rotation[10].u_multiplier.out_imaginary[6]$_DFF_P_``
     - INVx1_ASAP7_75t_L NAND2xp67_ASAP7_75t_L OA331x1_ASAP7_75t_L AO332x1_ASAP7_75t_R NOR2xp67_ASAP7_75t_L MAJx2_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R FAx1_ASAP7_75t_L XOR2x1_ASAP7_75t_R
   * - func
     - 0.2
     - ``u_carrier.u_phase_estimator.rotation[1].u_multiplier.product[2].u_partial.saved_sum[5]$_DFF_P_``
     - ``u_carrier.u_phase_estimator.rotation[1].u_multiplier.out_imaginary[6]$_DFF_P_``
     - FAx1_ASAP7_75t_L INVx1_ASAP7_75t_L NOR2xp67_ASAP7_75t_L MAJx2_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R XNOR2x1_ASAP7_75t_R
   * - func
     - 0.3
     - ``u_carrier.u_freq_estimator.differential[0].u_multiplier.product[0].u_partial.saved_sum[0]$_DFF_P_``
     - ``u_carrier.u_freq_estimator.differential[0].u_multiplier.out_real[13]$_DFF_P_``
     - OR2x2_ASAP7_75t_L FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL OR3x1_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R FAx1_ASAP7_75t_L MAJx2_ASAP7_75t_L XOR2x1_ASAP7_75t_L
   * - capture
     - -0.2
     - ``u_carrier.u_phase_estimator.rotation[10].u_multiplier.product[2].u_partial.saved_sum[4]$_DFF_P_``
     - ``u_carrier.u_phase_estimator.rotation[10].u_multiplier.out_imaginary[6]$_DFF_P_``
     - INVx1_ASAP7_75t_L NAND2xp67_ASAP7_75t_L OA331x1_ASAP7_75t_L AO332x1_ASAP7_75t_R NOR2xp67_ASAP7_75t_L MAJx2_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R FAx1_ASAP7_75t_L XOR2x1_ASAP7_75t_R
   * - capture
     - 0.2
     - ``u_carrier.u_phase_estimator.rotation[1].u_multiplier.product[2].u_partial.saved_sum[5]$_DFF_P_``
     - ``u_carrier.u_phase_estimator.rotation[1].u_multiplier.out_imaginary[6]$_DFF_P_``
     - FAx1_ASAP7_75t_L INVx1_ASAP7_75t_L NOR2xp67_ASAP7_75t_L MAJx2_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R XNOR2x1_ASAP7_75t_R
   * - capture
     - 0.3
     - ``u_carrier.u_freq_estimator.differential[0].u_multiplier.product[0].u_partial.saved_sum[0]$_DFF_P_``
     - ``u_carrier.u_freq_estimator.differential[0].u_multiplier.out_real[13]$_DFF_P_``
     - OR2x2_ASAP7_75t_L FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL OR3x1_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R FAx1_ASAP7_75t_L MAJx2_ASAP7_75t_L XOR2x1_ASAP7_75t_L
   * - mbist
     - -0.2
     - ``u_carrier.u_phase_estimator.rotation[10].u_multiplier.product[2].u_partial.saved_sum[4]$_DFF_P_``
     - ``u_carrier.u_phase_estimator.rotation[10].u_multiplier.out_imaginary[6]$_DFF_P_``
     - INVx1_ASAP7_75t_L NAND2xp67_ASAP7_75t_L OA331x1_ASAP7_75t_L AO332x1_ASAP7_75t_R NOR2xp67_ASAP7_75t_L MAJx2_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R FAx1_ASAP7_75t_L XOR2x1_ASAP7_75t_R
   * - mbist
     - 0.2
     - ``u_carrier.u_phase_estimator.rotation[1].u_multiplier.product[2].u_partial.saved_sum[5]$_DFF_P_``
     - ``u_carrier.u_phase_estimator.rotation[1].u_multiplier.out_imaginary[6]$_DFF_P_``
     - FAx1_ASAP7_75t_L INVx1_ASAP7_75t_L NOR2xp67_ASAP7_75t_L MAJx2_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R XNOR2x1_ASAP7_75t_R
   * - mbist
     - 0.3
     - ``u_carrier.u_freq_estimator.differential[0].u_multiplier.product[0].u_partial.saved_sum[0]$_DFF_P_``
     - ``u_carrier.u_freq_estimator.differential[0].u_multiplier.out_real[13]$_DFF_P_``
     - OR2x2_ASAP7_75t_L FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL OR3x1_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R FAx1_ASAP7_75t_L MAJx2_ASAP7_75t_L XOR2x1_ASAP7_75t_L
