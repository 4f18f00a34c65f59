# Top final report preparation

# Give M8 and M9 their resistance
# The platform leaves both at zero, and the grid analysis of the final report
# stops on them (PSM-0021). The values are the extraction rules' sheet
# resistances per um of a minimum-width wire.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
