include = ["signoff/scd_lp.toml"]

# The respin's power over the pixel window of release 1.3's (signoff/scd_meco_pixel.toml): the workload runs cycle
# for cycle as on release 1.3, so the same bounds hold the same frame. Only the power check is run on this
# configuration.
[power]
from_ns = 730769.2006
to_ns = 762821.1366
