Run lane-08
===========

State ``203606e5e93b4af2``, outline 213.840 x 136.000 um, 90666 cells of 14162.4 um2, utilization 0.650, final overflow 0.0934. Slacks are at the slow corner in ps, with placement parasitics and ideal clocks.

The status outputs and the MBIST command pins have registers of their own
at the lane edge in this netlist. The floorplan check still failed on port
registers: 16 bits of ``stat_frequency`` lay up to 165 um from their pins and
2 bits of ``stat_hypothesis`` up to 79 um. Synthesis had joined each of these
port registers with an equal pipeline register inside the carrier group
(``u_carrier.u_phase_delay_3.stage_data`` and
``u_carrier.u_phase_accumulator.request_m``), so the joined register also fed
that group's logic, was not fenced into the east port strip and was placed
beside its other readers. Every other check passed. From this run on the
layout runs on four threads instead of eight.

.. list-table::
   :header-rows: 1

   * - stage
     - mode
     - setup WNS
     - setup TNS
     - hold WNS
   * - 3_3_place_gp
     - func
     - -61.3
     - -6114.7
     - -6.8
   * - 3_3_place_gp
     - capture
     - -61.3
     - -6114.7
     - -6.8
   * - 3_3_place_gp
     - mbist
     - -61.3
     - -6114.7
     - -6.8
   * - 3_3_place_gp
     - shift
     - 933.9
     - 0.0
     - -6.8
   * - 3_place
     - func
     - 5.7
     - 0.0
     - -6.9
   * - 3_place
     - capture
     - 5.7
     - 0.0
     - -6.9
   * - 3_place
     - mbist
     - 5.7
     - 0.0
     - -6.9
   * - 3_place
     - shift
     - 1014.3
     - 0.0
     - -6.9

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
     - -61.3
     - ``u_carrier.u_phase_estimator.u_angle.x[4][4]$_DFF_P_``
     - ``u_carrier.u_phase_estimator.u_angle.y[5][15]$_DFF_P_``
     - INVx1_ASAP7_75t_SL AO32x1_ASAP7_75t_L FAx1_ASAP7_75t_L MAJx2_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L MAJx2_ASAP7_75t_L XNOR2x1_ASAP7_75t_L
   * - func
     - -56.3
     - ``u_carrier.u_phase_estimator.u_angle.x[4][4]$_DFF_P_``
     - ``u_carrier.u_phase_estimator.u_angle.y[5][16]$_DFF_P_``
     - INVx1_ASAP7_75t_SL AO32x1_ASAP7_75t_L FAx1_ASAP7_75t_L MAJx2_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L MAJx2_ASAP7_75t_L
   * - func
     - -54.0
     - ``u_carrier.u_derotator.rotation[15].u_multiplier.product[2].u_partial.saved_sum[7]$_DFF_P_``
     - ``u_carrier.u_derotator.rotation[15].u_multiplier.out_imaginary[6]$_DFF_P_``
     - INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L FAx1_ASAP7_75t_R FAx1_ASAP7_75t_L FAx1_ASAP7_75t_R FAx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_L
   * - capture
     - -61.3
     - ``u_carrier.u_phase_estimator.u_angle.x[4][4]$_DFF_P_``
     - ``u_carrier.u_phase_estimator.u_angle.y[5][15]$_DFF_P_``
     - INVx1_ASAP7_75t_SL AO32x1_ASAP7_75t_L FAx1_ASAP7_75t_L MAJx2_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L MAJx2_ASAP7_75t_L XNOR2x1_ASAP7_75t_L
   * - capture
     - -56.3
     - ``u_carrier.u_phase_estimator.u_angle.x[4][4]$_DFF_P_``
     - ``u_carrier.u_phase_estimator.u_angle.y[5][16]$_DFF_P_``
     - INVx1_ASAP7_75t_SL AO32x1_ASAP7_75t_L FAx1_ASAP7_75t_L MAJx2_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L MAJx2_ASAP7_75t_L
   * - capture
     - -54.0
     - ``u_carrier.u_derotator.rotation[15].u_multiplier.product[2].u_partial.saved_sum[7]$_DFF_P_``
     - ``u_carrier.u_derotator.rotation[15].u_multiplier.out_imaginary[6]$_DFF_P_``
     - INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L FAx1_ASAP7_75t_R FAx1_ASAP7_75t_L FAx1_ASAP7_75t_R FAx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_L
   * - mbist
     - -61.3
     - ``u_carrier.u_phase_estimator.u_angle.x[4][4]$_DFF_P_``
     - ``u_carrier.u_phase_estimator.u_angle.y[5][15]$_DFF_P_``
     - INVx1_ASAP7_75t_SL AO32x1_ASAP7_75t_L FAx1_ASAP7_75t_L MAJx2_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L MAJx2_ASAP7_75t_L XNOR2x1_ASAP7_75t_L
   * - mbist
     - -56.3
     - ``u_carrier.u_phase_estimator.u_angle.x[4][4]$_DFF_P_``
     - ``u_carrier.u_phase_estimator.u_angle.y[5][16]$_DFF_P_``
     - INVx1_ASAP7_75t_SL AO32x1_ASAP7_75t_L FAx1_ASAP7_75t_L MAJx2_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L MAJx2_ASAP7_75t_L
   * - mbist
     - -54.0
     - ``u_carrier.u_derotator.rotation[15].u_multiplier.product[2].u_partial.saved_sum[7]$_DFF_P_``
     - ``u_carrier.u_derotator.rotation[15].u_multiplier.out_imaginary[6]$_DFF_P_``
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
     - 5.7
     - ``u_carrier.u_phase_estimator.u_angle.y[2][3]$_DFF_P_``
     - ``u_carrier.u_phase_estimator.u_angle.x[3][15]$_DFF_P_``
     - INVx1_ASAP7_75t_SL AO32x1_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL AO21x1_ASAP7_75t_SL FAx1_ASAP7_75t_L NAND2x1_ASAP7_75t_SL XOR2x1_ASAP7_75t_L
   * - func
     - 6.1
     - ``u_carrier.u_freq_estimator.u_angle.y[6][16]$_DFF_P_``
     - ``u_carrier.u_freq_estimator.u_angle.y[7][15]$_DFF_P_``
     - INVx2_ASAP7_75t_SL XNOR2x1_ASAP7_75t_L FAx1_ASAP7_75t_L MAJx2_ASAP7_75t_SL FAx1_ASAP7_75t_L NAND2x1_ASAP7_75t_SL AO32x1_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L AO21x1_ASAP7_75t_SL AOI21x1_ASAP7_75t_SL OAI22x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL INVx1_ASAP7_75t_SL MAJx2_ASAP7_75t_SL XNOR2x1_ASAP7_75t_L
   * - func
     - 6.1
     - ``u_carrier.u_freq_estimator.differential[8].u_multiplier.product[0].u_partial.saved_sum[0]$_DFF_P_``
     - ``u_carrier.u_freq_estimator.differential[8].u_multiplier.out_real[13]$_DFF_P_``
     - OR2x2_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_L OR3x1_ASAP7_75t_SL FAx1_ASAP7_75t_L OA331x1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R FAx1_ASAP7_75t_L XNOR2x1_ASAP7_75t_L
   * - capture
     - 5.7
     - ``u_carrier.u_phase_estimator.u_angle.y[2][3]$_DFF_P_``
     - ``u_carrier.u_phase_estimator.u_angle.x[3][15]$_DFF_P_``
     - INVx1_ASAP7_75t_SL AO32x1_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL AO21x1_ASAP7_75t_SL FAx1_ASAP7_75t_L NAND2x1_ASAP7_75t_SL XOR2x1_ASAP7_75t_L
   * - capture
     - 6.1
     - ``u_carrier.u_freq_estimator.u_angle.y[6][16]$_DFF_P_``
     - ``u_carrier.u_freq_estimator.u_angle.y[7][15]$_DFF_P_``
     - INVx2_ASAP7_75t_SL XNOR2x1_ASAP7_75t_L FAx1_ASAP7_75t_L MAJx2_ASAP7_75t_SL FAx1_ASAP7_75t_L NAND2x1_ASAP7_75t_SL AO32x1_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L AO21x1_ASAP7_75t_SL AOI21x1_ASAP7_75t_SL OAI22x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL INVx1_ASAP7_75t_SL MAJx2_ASAP7_75t_SL XNOR2x1_ASAP7_75t_L
   * - capture
     - 6.1
     - ``u_carrier.u_freq_estimator.differential[8].u_multiplier.product[0].u_partial.saved_sum[0]$_DFF_P_``
     - ``u_carrier.u_freq_estimator.differential[8].u_multiplier.out_real[13]$_DFF_P_``
     - OR2x2_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_L OR3x1_ASAP7_75t_SL FAx1_ASAP7_75t_L OA331x1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R FAx1_ASAP7_75t_L XNOR2x1_ASAP7_75t_L
   * - mbist
     - 5.7
     - ``u_carrier.u_phase_estimator.u_angle.y[2][3]$_DFF_P_``
     - ``u_carrier.u_phase_estimator.u_angle.x[3][15]$_DFF_P_``
     - INVx1_ASAP7_75t_SL AO32x1_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL AO21x1_ASAP7_75t_SL FAx1_ASAP7_75t_L NAND2x1_ASAP7_75t_SL XOR2x1_ASAP7_75t_L
   * - mbist
     - 6.1
     - ``u_carrier.u_freq_estimator.u_angle.y[6][16]$_DFF_P_``
     - ``u_carrier.u_freq_estimator.u_angle.y[7][15]$_DFF_P_``
     - INVx2_ASAP7_75t_SL XNOR2x1_ASAP7_75t_L FAx1_ASAP7_75t_L MAJx2_ASAP7_75t_SL FAx1_ASAP7_75t_L NAND2x1_ASAP7_75t_SL AO32x1_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L AO21x1_ASAP7_75t_SL AOI21x1_ASAP7_75t_SL OAI22x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL INVx1_ASAP7_75t_SL MAJx2_ASAP7_75t_SL XNOR2x1_ASAP7_75t_L
   * - mbist
     - 6.1
     - ``u_carrier.u_freq_estimator.differential[8].u_multiplier.product[0].u_partial.saved_sum[0]$_DFF_P_``
     - ``u_carrier.u_freq_estimator.differential[8].u_multiplier.out_real[13]$_DFF_P_``
     - OR2x2_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_L OR3x1_ASAP7_75t_SL FAx1_ASAP7_75t_L OA331x1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R FAx1_ASAP7_75t_L XNOR2x1_ASAP7_75t_L
