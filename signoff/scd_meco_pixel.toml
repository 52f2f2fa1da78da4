include = ["signoff/scd_meco.toml"]

# Release 1.3's power over the pixel phase of the workload's third frame: the 136 line periods of 280 cycles
# from the rising edge that takes its first pixel, each bound a quarter period before a rising edge. The run's
# other checks are release 1.3's (signoff/scd_meco.toml); only the power check is run on this configuration.
[power]
from_ns = 730769.2006
to_ns = 762821.1366
