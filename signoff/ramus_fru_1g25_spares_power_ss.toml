# The spare base's configuration with power taken at SS, for its leakage and power beside the
# grade's. It is run with --only power.
include = "signoff/ramus_fru_1g25_spares.toml"

[power]
corner = "SS"
