# The grade's configuration with power taken at SS, for the leakage and power figures of the Vt
# plan. It is run with --only power.
include = "signoff/ramus_fru_1g25.toml"

[power]
corner = "SS"
