# Cells barred from the flow's repairs

# Set the flow's list again, since the floorplan step and the repair after
# placement set none and would otherwise take the weak and delay cells.
set_dont_use $::env(DONT_USE_CELLS)
