Run try-area10
==============

State ``efc01f11a240fe81``, 114989 cells of 18540.8 um2, utilization 0.652, final overflow 0.0999. Slacks are at the slow corner in ps, with placement parasitics and ideal clocks.

.. list-table::
   :header-rows: 1

   * - stage
     - mode
     - setup WNS
     - setup TNS
     - hold WNS
   * - 3_3_place_gp
     - func
     - -105.7
     - -17596.7
     - -8.0
   * - 3_3_place_gp
     - capture
     - -105.7
     - -17596.7
     - -8.0
   * - 3_3_place_gp
     - mbist
     - -105.7
     - -17596.7
     - -8.0
   * - 3_3_place_gp
     - shift
     - 2510.7
     - 0.0
     - -8.0
   * - 3_place
     - func
     - -186.0
     - -18175.0
     - -7.9
   * - 3_place
     - capture
     - -186.0
     - -18172.8
     - -7.9
   * - 3_place
     - mbist
     - -186.0
     - -18172.8
     - -7.9
   * - 3_place
     - shift
     - 2537.5
     - 0.0
     - -7.9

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
     - -105.7
     - ``rst_n``
     - ``u_carrier.u_phase_accumulator.word_count[0]$_SDFFE_PP0P_``
     - INVx4_ASAP7_75t_SL INVx8_ASAP7_75t_SL INVx4_ASAP7_75t_SL INVx8_ASAP7_75t_SL INVx4_ASAP7_75t_SL INVx8_ASAP7_75t_SL AND2x2_ASAP7_75t_SL
   * - func
     - -105.6
     - ``rst_n``
     - ``u_carrier.u_phase_accumulator.word_count[2]$_SDFFE_PP0P_``
     - INVx4_ASAP7_75t_SL INVx8_ASAP7_75t_SL INVx4_ASAP7_75t_SL INVx8_ASAP7_75t_SL INVx4_ASAP7_75t_SL INVx8_ASAP7_75t_SL AND2x2_ASAP7_75t_SL
   * - func
     - -105.6
     - ``rst_n``
     - ``u_carrier.u_phase_accumulator.word_count[5]$_SDFFE_PP0P_``
     - INVx4_ASAP7_75t_SL INVx8_ASAP7_75t_SL INVx4_ASAP7_75t_SL INVx8_ASAP7_75t_SL INVx4_ASAP7_75t_SL INVx8_ASAP7_75t_SL AND2x2_ASAP7_75t_SL
   * - capture
     - -105.7
     - ``rst_n``
     - ``u_carrier.u_phase_accumulator.word_count[0]$_SDFFE_PP0P_``
     - INVx4_ASAP7_75t_SL INVx8_ASAP7_75t_SL INVx4_ASAP7_75t_SL INVx8_ASAP7_75t_SL INVx4_ASAP7_75t_SL INVx8_ASAP7_75t_SL AND2x2_ASAP7_75t_SL
   * - capture
     - -105.6
     - ``rst_n``
     - ``u_carrier.u_phase_accumulator.word_count[2]$_SDFFE_PP0P_``
     - INVx4_ASAP7_75t_SL INVx8_ASAP7_75t_SL INVx4_ASAP7_75t_SL INVx8_ASAP7_75t_SL INVx4_ASAP7_75t_SL INVx8_ASAP7_75t_SL AND2x2_ASAP7_75t_SL
   * - capture
     - -105.6
     - ``rst_n``
     - ``u_carrier.u_phase_accumulator.word_count[5]$_SDFFE_PP0P_``
     - INVx4_ASAP7_75t_SL INVx8_ASAP7_75t_SL INVx4_ASAP7_75t_SL INVx8_ASAP7_75t_SL INVx4_ASAP7_75t_SL INVx8_ASAP7_75t_SL AND2x2_ASAP7_75t_SL
   * - mbist
     - -105.7
     - ``rst_n``
     - ``u_carrier.u_phase_accumulator.word_count[0]$_SDFFE_PP0P_``
     - INVx4_ASAP7_75t_SL INVx8_ASAP7_75t_SL INVx4_ASAP7_75t_SL INVx8_ASAP7_75t_SL INVx4_ASAP7_75t_SL INVx8_ASAP7_75t_SL AND2x2_ASAP7_75t_SL
   * - mbist
     - -105.6
     - ``rst_n``
     - ``u_carrier.u_phase_accumulator.word_count[2]$_SDFFE_PP0P_``
     - INVx4_ASAP7_75t_SL INVx8_ASAP7_75t_SL INVx4_ASAP7_75t_SL INVx8_ASAP7_75t_SL INVx4_ASAP7_75t_SL INVx8_ASAP7_75t_SL AND2x2_ASAP7_75t_SL
   * - mbist
     - -105.6
     - ``rst_n``
     - ``u_carrier.u_phase_accumulator.word_count[5]$_SDFFE_PP0P_``
     - INVx4_ASAP7_75t_SL INVx8_ASAP7_75t_SL INVx4_ASAP7_75t_SL INVx8_ASAP7_75t_SL INVx4_ASAP7_75t_SL INVx8_ASAP7_75t_SL AND2x2_ASAP7_75t_SL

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
     - -186.0
     - ``u_carrier.u_phase_accumulator.accumulator[3]$_SDFFE_PP0P_``
     - ``u_carrier.u_phase_accumulator.accumulator[14]$_SDFFE_PP0P_``
     - INVx1_ASAP7_75t_SL AND2x2_ASAP7_75t_R FAx1_ASAP7_75t_R OAI22x1_ASAP7_75t_SL AND2x2_ASAP7_75t_SL
   * - func
     - -165.9
     - ``u_carrier.u_freq_estimator.filtered[0]$_SDFFE_PP0P_``
     - ``u_carrier.u_freq_estimator.filtered[15]$_SDFFE_PP0P_``
     - INVx1_ASAP7_75t_SL AND2x2_ASAP7_75t_R FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_L FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_L FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_L FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_L FAx1_ASAP7_75t_R XNOR2x1_ASAP7_75t_L OA22x2_ASAP7_75t_L NOR2x1_ASAP7_75t_SL
   * - func
     - -165.7
     - ``u_carrier.u_phase_accumulator.accumulator[3]$_SDFFE_PP0P_``
     - ``u_carrier.u_phase_accumulator.accumulator[15]$_SDFFE_PP0P_``
     - INVx1_ASAP7_75t_SL AND2x2_ASAP7_75t_R FAx1_ASAP7_75t_R XOR2x2_ASAP7_75t_SL OA22x2_ASAP7_75t_L NOR2x1_ASAP7_75t_SL
   * - capture
     - -186.0
     - ``u_carrier.u_phase_accumulator.accumulator[3]$_SDFFE_PP0P_``
     - ``u_carrier.u_phase_accumulator.accumulator[14]$_SDFFE_PP0P_``
     - INVx1_ASAP7_75t_SL AND2x2_ASAP7_75t_R FAx1_ASAP7_75t_R OAI22x1_ASAP7_75t_SL AND2x2_ASAP7_75t_SL
   * - capture
     - -165.9
     - ``u_carrier.u_freq_estimator.filtered[0]$_SDFFE_PP0P_``
     - ``u_carrier.u_freq_estimator.filtered[15]$_SDFFE_PP0P_``
     - INVx1_ASAP7_75t_SL AND2x2_ASAP7_75t_R FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_L FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_L FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_L FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_L FAx1_ASAP7_75t_R XNOR2x1_ASAP7_75t_L OA22x2_ASAP7_75t_L NOR2x1_ASAP7_75t_SL
   * - capture
     - -165.7
     - ``u_carrier.u_phase_accumulator.accumulator[3]$_SDFFE_PP0P_``
     - ``u_carrier.u_phase_accumulator.accumulator[15]$_SDFFE_PP0P_``
     - INVx1_ASAP7_75t_SL AND2x2_ASAP7_75t_R FAx1_ASAP7_75t_R XOR2x2_ASAP7_75t_SL OA22x2_ASAP7_75t_L NOR2x1_ASAP7_75t_SL
   * - mbist
     - -186.0
     - ``u_carrier.u_phase_accumulator.accumulator[3]$_SDFFE_PP0P_``
     - ``u_carrier.u_phase_accumulator.accumulator[14]$_SDFFE_PP0P_``
     - INVx1_ASAP7_75t_SL AND2x2_ASAP7_75t_R FAx1_ASAP7_75t_R OAI22x1_ASAP7_75t_SL AND2x2_ASAP7_75t_SL
   * - mbist
     - -165.9
     - ``u_carrier.u_freq_estimator.filtered[0]$_SDFFE_PP0P_``
     - ``u_carrier.u_freq_estimator.filtered[15]$_SDFFE_PP0P_``
     - INVx1_ASAP7_75t_SL AND2x2_ASAP7_75t_R FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_L FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_L FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_L FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_L FAx1_ASAP7_75t_R XNOR2x1_ASAP7_75t_L OA22x2_ASAP7_75t_L NOR2x1_ASAP7_75t_SL
   * - mbist
     - -165.7
     - ``u_carrier.u_phase_accumulator.accumulator[3]$_SDFFE_PP0P_``
     - ``u_carrier.u_phase_accumulator.accumulator[15]$_SDFFE_PP0P_``
     - INVx1_ASAP7_75t_SL AND2x2_ASAP7_75t_R FAx1_ASAP7_75t_R XOR2x2_ASAP7_75t_SL OA22x2_ASAP7_75t_L NOR2x1_ASAP7_75t_SL
