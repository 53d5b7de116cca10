# Tool commands for the shell scripts of the repository; sourced (POSIX sh and bash).
# Each variable keeps a value set in the environment: the Makefile passes those of tools.mk.
# tools.mk and this file name the same commands.

SYNTH_TOOL=${SYNTH_TOOL:-gatesyn}
PNR=${PNR:-laypnr}
SIM=${SIM:-poppy}
EQ=${EQ:-eqcheck}

# require_tool VAR ROLE: returns 1, with a message on stderr, when the command held in the variable
# named VAR is not found on PATH. ROLE names the tool in the message.
require_tool() {
    eval "require_tool_command=\${$1}"
    if ! command -v "$require_tool_command" > /dev/null 2>&1; then
        echo "ERROR: missing tool: $2: '$require_tool_command' (variable $1, default in tools/tools.sh) is not on PATH" >&2
        return 1
    fi
    return 0
}
