# Check scripts run under --no-guess, so that an SDC name that matches nothing stops them. The run then ends
# on the clocked check and on the script's own exit code, not on slack, which placement has not closed yet.
check_run clocked
source $::env(CHECK_SCRIPT)
