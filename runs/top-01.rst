Run top-01
==========

State ``477ee5db1075207a``, 10856 cells of the top's own logic after synthesis, design area 116840 um2 with the lanes and macros (83% utilization), final overflow 0.0994. Slacks are at the slow corner in ps, with placement parasitics and ideal clocks, after repair at placement. The lanes are timed by the views in ``build/cpr_top/abstract``.

.. list-table::
   :header-rows: 1

   * - mode
     - setup WNS
     - setup TNS
     - hold WNS
   * - func
     - 79.8
     - 0.0
     - 8.2
   * - capture
     - 79.8
     - 0.0
     - 8.2
   * - mbist
     - 79.8
     - 0.0
     - 8.2
   * - shift
     - 351.5
     - 0.0
     - 8.2
   * - tap
     - 79.8
     - 0.0
     - 8.2

Worst func paths
----------------

.. list-table::
   :header-rows: 1

   * - slack
     - start
     - end
   * - 79.8
     - ``lane_data[447] (input port clocked by core_clk)``
     - ``u_lane_feed.east_data_1[223]$_DFF_P_``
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

Worst capture paths
-------------------

.. list-table::
   :header-rows: 1

   * - slack
     - start
     - end
   * - 79.8
     - ``lane_data[447] (input port clocked by core_clk)``
     - ``u_lane_feed.east_data_1[223]$_DFF_P_``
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

Worst mbist paths
-----------------

.. list-table::
   :header-rows: 1

   * - slack
     - start
     - end
   * - 79.8
     - ``lane_data[447] (input port clocked by core_clk)``
     - ``u_lane_feed.east_data_1[223]$_DFF_P_``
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
