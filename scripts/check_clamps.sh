#!/usr/bin/env bash
# ----------------------------------------------------------------
# check_clamps.sh  Clamp check of a database against the UPF
# ----------------------------------------------------------------

set -euo pipefail

if [[ $# -gt 2 ]]; then
    echo "usage: $0 [DATABASE [UPF]]" >&2
    exit 2
fi
export CLAMP_ODB=${1:-build/kiln_rmd/final/kiln_rmd.odb}
export CLAMP_UPF=${2:-upf/kiln_rmd.upf}

# openroad takes no arguments after its command file, so the paths
# travel in the environment.
exec timeout 900 openroad -exit -no_init -threads 2 "$(dirname "$0")/check_clamps.tcl"
