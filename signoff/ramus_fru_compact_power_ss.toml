# Release 1.5's configuration with power taken at SS, for its leakage and power beside release
# 1.4's. It is run with --only power.
include = "signoff/ramus_fru_compact.toml"

[power]
corner = "SS"
