#!/bin/sh
# The four-state simulator with the given arguments, e.g. 'tools/simulate.sh sim -f FILES.f --top tb'.
# The command is SIM of tools/tools.sh (or of the environment); exit 127 when it is missing.
. "$(dirname "$0")/tools.sh"
require_tool SIM "the simulator" || exit 127
exec "$SIM" "$@"
