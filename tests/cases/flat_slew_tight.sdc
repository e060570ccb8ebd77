# Bad input for flat timing's slew check (tests/cases/flat_slew_tight.json):
# the functional constraints, then a limit of 100 ps on every pin
source constraints/acs.sdc
set_max_transition 100 [current_design]
