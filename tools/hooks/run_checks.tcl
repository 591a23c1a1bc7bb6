# laypnr run checks for CI

# Under --run-record the run ends with exit code 1 if a register has no
# clock or a path end is not timed.
check_run {clocked timed}
