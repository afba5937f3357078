# Limits of the ECO revision of dcmp: the base revision's targets, unchanged.
include = "signoff/dcmp.limits.toml"
