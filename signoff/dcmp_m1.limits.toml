# Limits of the metal revision of dcmp: the base revision's targets, unchanged.
include = "signoff/dcmp.limits.toml"
