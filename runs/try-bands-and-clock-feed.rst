Trials top-12 to top-27: band use, clock feed of the strips, port reference
===========================================================================

Each trial starts from the placed top of the one before it where the
placement did not change, with the lanes of run lane-14. The figures are
the flow's timer on its own parasitics (``make check-routed-top``) unless a
line names sign-off, which was run with ``--only`` on the trials marked.

Band use over the lanes
-----------------------

Run top-11 read one band of lane 3 at 0.79 of its tracks at one place,
with a mean of 0.64 along the lane, while 11 of the 16 bands stayed under
0.15 on average. The wires were FEC words from the spine's last registers
of the south row to the east ports, all in the band nearest the south
edge.

Trial top-12 lowered the band share of the global router from 0.70 to 0.55,
and routed exactly as run top-11 had. The global router's log showed why:
its resources on M6 were cut by 12.3%, the layer adjustment alone. The
stock flow sources the routing script (``FASTROUTE_TCL``) at the floorplan
only. The layer adjustments are kept in the database, but the region
adjustments over the lanes are not, so no run had limited the bands.

Global routes of run top-12's tree database with the region adjustments
set in the same session:

.. list-table::
   :header-rows: 1

   * - band share
     - M6 resources cut
     - edges over capacity
     - tightest place
   * - none (as run)
     - 13.0%
     - 140
     - 159% at (427.5, 23.9) um
   * - 0.70
     - 31.6%
     - 2,754
     - 120% at (384.2, 22.8) um
   * - 0.62
     - 37.1%
     - 5,364
     - 129%
   * - 0.55
     - 37.8%
     - 5,481
     - 122%

Trial top-13 sets the routing script again ahead of global routing
(``PRE_GLOBAL_ROUTE_TCL``) at the specification's 0.70. The detailed router
cleared every overflow, with no marker, and the routed floorplan check
passed with the fullest band at 0.67.

Clock feed of the strips
------------------------

Run top-11's sign-off failed the clock slew limit at the east taps (0.66 ns
against 0.32 ns) and port register skew at TT and FF (79 and 97 ps). The
three east taps hung from the east branch net, about 400 um of wire on one
BUFx16f.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - top-14
     - east taps on a chain of BUFx16f every 60 um
     - east0 and east2 33 and 29 ps late against the lanes at SS, which the
       balance step could not mend; stopped after the tree
   * - top-15
     - lanes' leaves delayed where a group is late
     - the step ratcheted: a group that its own buffer turned late delayed
       the lanes again, 12 rounds, lanes from 451 to 550 ps; stopped
   * - top-16
     - only groups without buffers of their own delay the lanes
     - converged, but the design review (R27) showed the west branch net
       still ran on to the west tap while the east one ended at its leaf;
       stopped
   * - top-17
     - west tap on its own chain
     - converged at 493 ps; the core reset path to the lane reset
       synchronizers missed by 7.2 ps at SS, since its budget shrinks with
       the insertion delay
   * - top-18
     - chains along the channel at 120 um a stage
     - the south group and the trunk took buffers in turn (lanes 422 to
       509 ps); stopped
   * - top-19
     - the trunk is not delayed where the south group's own buffer turned
       it late
     - converged in 7 rounds at 422 ps, every group within 6 ps; sign-off:
       slew passes, port register skew passes at SS (33.3 ps) and fails at
       TT (47 ps) and FF (55 ps) on 49 FEC registers in the east strip's
       north third, whose tap stood at the mean of its sinks, 80 um from the
       farthest
   * - top-20
     - routed repair aims at 8 ps of setup
     - the flow's timer passes every mode; sign-off: setup -0.1 ps (func,
       ``lane_data[868]``) and -5.9 ps (capture, ``ring_in_data[35]`` to
       the ring node), about 8 ps under the flow's own figures, part of it
       because the repair took the port budgets' reference register before
       extraction (see below)
   * - top-21
     - strip taps halfway along their sinks (bounding box), strip chains at
       60 um a stage, repair at 12 ps with the reference taken after
       extraction
     - sign-off: slack passes in every mode; port register skew 47 ps at
       SS, 55 ps at TT and 59 ps at FF on ``u_fec_output.fec_data[281]``
   * - top-23
     - chains along the channel at 60 um a stage too
     - sign-off: slack passes but for -3.0 ps (capture) and -0.02 ps (hold),
       port register skew passes at SS and fails at TT (41 ps) and FF
       (46 ps). The east taps stood up to 93 um from where they were put:
       the detailed placer keeps cells outside a group out of its region,
       and the east strip is the region of the last FEC stage's group
   * - top-24
     - taps, chain and tree cells in the east strip join the strip's group
     - sign-off: slack passes; port register skew 47 to 51 ps, with one
       first-level tree buffer still in the row channel, moved back from
       the positions its loads had before they were moved themselves
   * - top-25
     - tree cells moved back from the leaves up, in four passes
     - sign-off: slack, clocks and electrical pass (``--only``). The whole
       run passes 28 checks and fails ``routing`` alone: 2,107 markers of
       Lef58EolKeepOut on M6 between the top's pin wires and the lane
       obstructions that the lane's new view had added beside its pins.
       ``lvs`` passes, so run top-11's short is gone, and so do ``drc`` and
       ``ir``
   * - top-26
     - the view leaves open the wires that run on from their own pins
     - the flow's timer passes; the placed floorplan check fails the top's
       segments at 120 to 123 flops, where a synchronizer pair crossed a
       share's end, so the stitcher now takes a single flop first there;
       its sign-off run was stopped for run top-27
   * - top-27
     - the stitcher change
     - segments of 121 and 122 flops; sign-off passes ``slack``,
       ``clocks``, ``electrical``, ``lvs``, ``ir`` and 20 more, and fails
       ``routing`` on 171 markers of the same rule, from the pins' own vias
       29 nm beside them; the routed band check read 0.73 at one place
   * - top-28
     - the view leaves open a pin's own wires and vias within 0.2 um of it
     - see ``runs/top-28.rst`` and ``runs/signoff-top-28.rst``

Port budget reference of the routed repair
------------------------------------------

The constraints take the port budgets' reference register when they are
read, as the register whose clock arrival is nearest the mean. The routed
repair read them before it extracted the routed wires, so its reference was
another register than that of the routed reports and of sign-off, which
read the parasitics first: in trial top-20 the reference arrived at 455.2 ps
in the flow's report and at 462.1 ps in sign-off's. The repair now reads the
constraints again after extraction. Sign-off's own extraction still reads
setup a few ps below the flow's, so the repair aims at 12 ps.

Not run on the trials
---------------------

Sign-off's ``lvs``, ``drc`` and ``ir`` ran only in the whole runs of
top-25 and top-27 (``drc`` of top-27 was stopped unfinished). Trials top-14 to top-18 were stopped after the clock tree
stage or early in routing, once the balance log showed the fault.
