# Scan flops

# swap flops for scan flops before the power grid exists
set_dft_config -max_length 2000 -clock_mixing clock_mix
scan_replace
