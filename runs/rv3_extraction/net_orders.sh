#!/bin/bash
# The 24 orders of the four Metal2 segments that meet at the driver's Via1 of _06528_ (layout of
# commit 02b890d), the five Via1 paths after them as the router wrote them; each order read and
# extracted by extract.tcl, and the pins that no resistor joins listed.
# Experiment of runs/rv3_extraction.rst.
# Usage: runs/rv3_extraction/net_orders.sh ROUTED.def WORK_DIR   (from the repository root)
set -e
routed=$1
work=$2
here=runs/rv3_extraction
mkdir -p $work
# N to _26714_/B1, S to _26687_/A2, E to _26682_/B2, W from _26545_/B2; N and E start at the
# driver's Via1 at (1908.480, 810.600) um, S and W end there
declare -A segment
segment[N]='Metal2 ( 1908480 810600 ) ( * 814380 )'
segment[S]='Metal2 ( 1908480 806820 ) ( * 810600 )'
segment[E]='Metal2 ( 1908480 810600 ) ( 1909920 * )'
segment[W]='Metal2 ( 1906560 810600 ) ( 1908480 * )'
vias='Metal1 ( 1908480 814380 ) Via1_XY
Metal1 ( 1909920 810600 ) Via1_YY
Metal1 ( 1908480 810600 ) Via1_XY
Metal1 ( 1906560 810600 ) Via1_YY
Metal1 ( 1908480 806820 ) Via1_YY'
for order in NSEW NSWE NESW NEWS NWSE NWES SNEW SNWE SENW SEWN SWNE SWEN \
             ENSW ENWS ESNW ESWN EWNS EWSN WNSE WNES WSNE WSEN WENS WESN; do
    routes=$work/$order.routes
    : > $routes
    for ((k = 0; k < 4; k++)); do
        echo "${segment[${order:$k:1}]}" >> $routes
    done
    echo "$vias" >> $routes
    python3 $here/one_net_def.py $routed _06528_ $work/$order.def $routes
    IN_DEF=$work/$order.def OUT_SPEF=$work/$order.spef \
        openroad -no_splash -no_init -threads 1 -exit $here/extract.tcl > $work/$order.log 2>&1
    echo "$order $(python3 $here/open_nets.py $work/$order.spef | tail -n +2 | tr -s ' ')"
done
