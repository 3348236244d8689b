# Before the final report

# Give M8 and M9 their resistance for the drop analysis
# The platform leaves both at zero, which stops the analysis. The values are
# those of the platform's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
