include = ["signoff/scd_meco.toml"]

# Release 1.3's power over the 396,000 cycles of blanking that follow the third frame's pixel phase, which hold
# that frame's analysis, bound as in the pixel window (signoff/scd_meco_pixel.toml).
[power]
from_ns = 762821.1366
to_ns = 1096134.3366
