# Releases sens_rst_n before the refused traffic of reset_hold's sensor half,
# which the run's assertion must report.
s/^    refused_traffic(0);$/    sens_rst_n = 1;\n    refused_traffic(0);/
