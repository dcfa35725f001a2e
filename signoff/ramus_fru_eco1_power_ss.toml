# Release 1.1's configuration with power taken at SS, beside the grade's.
include = "signoff/ramus_fru_eco1.toml"

[power]
corner = "SS"
