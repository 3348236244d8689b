Run top-03
==========

State ``db06bb057e6f3a86``, 10856 cells of the top's own logic after synthesis, design area 116862 um2 with the lanes and macros (83% utilization), final overflow 0.0952. Slacks are at the slow corner in ps, with placement parasitics and ideal clocks, after repair at placement. The lanes are timed by the views in ``build/cpr_top/abstract``.

.. list-table::
   :header-rows: 1

   * - mode
     - setup WNS
     - setup TNS
     - hold WNS
   * - func
     - 61.6
     - 0.0
     - 5.4
   * - capture
     - 61.6
     - 0.0
     - 5.4
   * - mbist
     - 61.6
     - 0.0
     - 5.4
   * - shift
     - 313.1
     - 0.0
     - 5.4
   * - tap
     - 61.6
     - 0.0
     - 5.4

Worst func paths
----------------

.. list-table::
   :header-rows: 1

   * - slack
     - start
     - end
   * - 61.6
     - ``lane_data[337] (input port clocked by core_clk)``
     - ``u_lane_feed.east_data_1[113]$_DFF_P_``
   * - 75.5
     - ``lane_data[317] (input port clocked by core_clk)``
     - ``u_lane_feed.east_data_1[93]$_DFF_P_``
   * - 76.5
     - ``lane_data[819] (input port clocked by core_clk)``
     - ``u_lane_feed.east_data_3[147]$_DFF_P_``
   * - 77.1
     - ``lane_data[837] (input port clocked by core_clk)``
     - ``u_lane_feed.east_data_3[165]$_DFF_P_``
   * - 87.3
     - ``lane_data[31] (input port clocked by core_clk)``
     - ``u_lane0 (rising edge-triggered flip-flop clocked by core_clk)``

Worst capture paths
-------------------

.. list-table::
   :header-rows: 1

   * - slack
     - start
     - end
   * - 61.6
     - ``lane_data[337] (input port clocked by core_clk)``
     - ``u_lane_feed.east_data_1[113]$_DFF_P_``
   * - 75.5
     - ``lane_data[317] (input port clocked by core_clk)``
     - ``u_lane_feed.east_data_1[93]$_DFF_P_``
   * - 76.5
     - ``lane_data[819] (input port clocked by core_clk)``
     - ``u_lane_feed.east_data_3[147]$_DFF_P_``
   * - 77.1
     - ``lane_data[837] (input port clocked by core_clk)``
     - ``u_lane_feed.east_data_3[165]$_DFF_P_``
   * - 87.3
     - ``lane_data[31] (input port clocked by core_clk)``
     - ``u_lane0 (rising edge-triggered flip-flop clocked by core_clk)``

Worst mbist paths
-----------------

.. list-table::
   :header-rows: 1

   * - slack
     - start
     - end
   * - 61.6
     - ``lane_data[337] (input port clocked by core_clk)``
     - ``u_lane_feed.east_data_1[113]$_DFF_P_``
   * - 75.5
     - ``lane_data[317] (input port clocked by core_clk)``
     - ``u_lane_feed.east_data_1[93]$_DFF_P_``
   * - 76.5
     - ``lane_data[819] (input port clocked by core_clk)``
     - ``u_lane_feed.east_data_3[147]$_DFF_P_``
   * - 77.1
     - ``lane_data[837] (input port clocked by core_clk)``
     - ``u_lane_feed.east_data_3[165]$_DFF_P_``
   * - 87.3
     - ``lane_data[31] (input port clocked by core_clk)``
     - ``u_lane0 (rising edge-triggered flip-flop clocked by core_clk)``
