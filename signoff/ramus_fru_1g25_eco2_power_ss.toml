# Release 1.4's configuration with power taken at SS, for its leakage and power beside the spare
# base's. It is run with --only power.
include = "signoff/ramus_fru_1g25_eco2.toml"

[power]
corner = "SS"
