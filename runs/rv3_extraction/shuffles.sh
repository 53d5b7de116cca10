#!/bin/bash
# Each seed: the DEF with every net's paths in a random order, read and extracted by extract.tcl;
# the nets with pins that no resistor joins, and the junction check on the same DEF.
# Experiment of runs/rv3_extraction.rst.
# Usage: runs/rv3_extraction/shuffles.sh ROUTED.def WORK_DIR SEED...   (from the repository root)
set -e
routed=$1
work=$2
shift 2
here=runs/rv3_extraction
mkdir -p $work
for seed in "$@"; do
    python3 $here/shuffle_paths.py $routed $work/$seed.def $seed
    IN_DEF=$work/$seed.def OUT_SPEF=$work/$seed.spef \
        openroad -no_splash -no_init -threads 1 -exit $here/extract.tcl > $work/$seed.log 2>&1
    opens=$(python3 $here/open_nets.py $work/$seed.spef | tr -s ' ' | tr '\n' ' ')
    # Exit 1 of the check means junctions found, which is expected here
    junctions=$(python3 scripts/check_route_junctions.py --tech-lef $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
        $work/$seed.def | grep ' order ' | sed 's/.* order /order /' || true)
    echo "seed $seed: $opens| junction $junctions"
    rm -f $work/$seed.def $work/$seed.spef
done
