Top equivalence with the lanes' scan inputs held (run top-09)
=============================================================

The whole sign-off of run top-09 left ``equiv`` and ``rtl`` open. The RTL ties
each lane's ``scan_in`` to 0, while the routed top drives those 32 pins from the
lockup latches that the stitcher adds, so the checker compared 32 box inputs
that differ. The sign-off command now takes an instance pin in
``[[inserted]] hold``, so the top's configuration holds the 32 pins at 0 in
functional mode, as it already holds ``scan_en`` and ``scan_mode``:

.. code-block:: toml

   hold = { scan_en = 0, scan_mode = 0, "u_lane0/scan_in[0]" = 0, ... "u_lane3/scan_in[7]" = 0 }

A lane reads ``scan_in`` only while ``scan_en`` is high, and the chains through
the lanes are covered by the shift simulation on the final netlist.

``signoff run --only equiv,rtl`` on the layout of run top-09 (same netlist and
DEF as the whole run):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 52 s
           note: compared only with scan_en = 0, scan_mode = 0, u_lane0/scan_in[0] = 0, ...
           note: outputs not compared: scan_out[0], scan_out[1], ... and 27 more
   PASS  rtl          6 of 6 items passed, 53 s

The two rows that named the command as the cause are taken off the pending list.
