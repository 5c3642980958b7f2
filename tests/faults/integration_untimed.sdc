
# Deliberate test bug: the obs_phase outputs left untimed
set_false_path -to [get_ports {obs_phase[*]}]
