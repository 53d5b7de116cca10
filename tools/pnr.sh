#!/bin/sh
# The place-and-route tool with the given arguments, e.g. 'tools/pnr.sh -exit flow/STAGE.tcl'.
# The command is PNR of tools/tools.sh (or of the environment); exit 127 when it is missing.
. "$(dirname "$0")/tools.sh"
require_tool PNR "the router" || exit 127
exec "$PNR" "$@"
