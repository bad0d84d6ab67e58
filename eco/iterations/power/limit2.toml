# the workload at an iteration limit of 2, for the power figures of the ECO's run record
include = "signoff/askeaton_eco_iterations.toml"
name = "askeaton_eco_iterations_limit2"

[power]
workload = "test=workload +max_iterations=2"
