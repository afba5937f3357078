# Testbench builds outside sign-off

