Run top-02
==========

State ``17b008d8af946426``, 10856 cells of the top's own logic after synthesis, design area 116843 um2 with the lanes and macros (83% utilization), final overflow 0.0994. Slacks are at the slow corner in ps, with placement parasitics and ideal clocks, after repair at placement. The lanes are timed by the views in ``build/cpr_top/abstract``.

.. list-table::
   :header-rows: 1

   * - mode
     - setup WNS
     - setup TNS
     - hold WNS
   * - func
     - 85.7
     - 0.0
     - 5.6
   * - capture
     - 85.7
     - 0.0
     - 5.6
   * - mbist
     - 85.7
     - 0.0
     - 5.6
   * - shift
     - 368.0
     - 0.0
     - 5.6
   * - tap
     - 85.7
     - 0.0
     - 5.6

Worst func paths
----------------

.. list-table::
   :header-rows: 1

   * - slack
     - start
     - end
   * - 85.7
     - ``lane_data[3] (input port clocked by core_clk)``
     - ``u_lane0 (rising edge-triggered flip-flop clocked by core_clk)``
   * - 86.0
     - ``lane_data[5] (input port clocked by core_clk)``
     - ``u_lane0 (rising edge-triggered flip-flop clocked by core_clk)``
   * - 86.1
     - ``lane_data[4] (input port clocked by core_clk)``
     - ``u_lane0 (rising edge-triggered flip-flop clocked by core_clk)``
   * - 86.4
     - ``lane_data[7] (input port clocked by core_clk)``
     - ``u_lane0 (rising edge-triggered flip-flop clocked by core_clk)``
   * - 86.5
     - ``lane_data[6] (input port clocked by core_clk)``
     - ``u_lane0 (rising edge-triggered flip-flop clocked by core_clk)``

Worst capture paths
-------------------

.. list-table::
   :header-rows: 1

   * - slack
     - start
     - end
   * - 85.7
     - ``lane_data[3] (input port clocked by core_clk)``
     - ``u_lane0 (rising edge-triggered flip-flop clocked by core_clk)``
   * - 86.0
     - ``lane_data[5] (input port clocked by core_clk)``
     - ``u_lane0 (rising edge-triggered flip-flop clocked by core_clk)``
   * - 86.1
     - ``lane_data[4] (input port clocked by core_clk)``
     - ``u_lane0 (rising edge-triggered flip-flop clocked by core_clk)``
   * - 86.4
     - ``lane_data[7] (input port clocked by core_clk)``
     - ``u_lane0 (rising edge-triggered flip-flop clocked by core_clk)``
   * - 86.5
     - ``lane_data[6] (input port clocked by core_clk)``
     - ``u_lane0 (rising edge-triggered flip-flop clocked by core_clk)``

Worst mbist paths
-----------------

.. list-table::
   :header-rows: 1

   * - slack
     - start
     - end
   * - 85.7
     - ``lane_data[3] (input port clocked by core_clk)``
     - ``u_lane0 (rising edge-triggered flip-flop clocked by core_clk)``
   * - 86.0
     - ``lane_data[5] (input port clocked by core_clk)``
     - ``u_lane0 (rising edge-triggered flip-flop clocked by core_clk)``
   * - 86.1
     - ``lane_data[4] (input port clocked by core_clk)``
     - ``u_lane0 (rising edge-triggered flip-flop clocked by core_clk)``
   * - 86.4
     - ``lane_data[7] (input port clocked by core_clk)``
     - ``u_lane0 (rising edge-triggered flip-flop clocked by core_clk)``
   * - 86.5
     - ``lane_data[6] (input port clocked by core_clk)``
     - ``u_lane0 (rising edge-triggered flip-flop clocked by core_clk)``
