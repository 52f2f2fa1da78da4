include = ["signoff/scd_lp.toml"]

# The respin's power over the analysis window of release 1.3's (signoff/scd_meco_analysis.toml).
[power]
from_ns = 762821.1366
to_ns = 1096134.3366
