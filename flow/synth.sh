#!/bin/sh
# Usage: synth.sh TOP OUTPUT_JSON FILE...
set -eu

top=$1
json=$2
shift 2

mkdir -p "$(dirname "$json")"
log=${json%.json}.synth.log
cells=$(yosys-config --datdir)/ecp5/cells_bb.v

# read_slang flattens unless told otherwise, which would drop the keep_hierarchy copies.
# The RAM wrappers are mapped in their own modules before synth_ecp5 flattens the
# image, because memory_libmap re-indexes the whole module after every RAM it
# places, about a second each in the flattened image. They get an opt first,
# because without it the clear of back_ram is not merged into the read port and
# the EBR mapping fails.
# synth_ecp5 stops short of its check step, whose stat takes about 90 s while the
# cell models are still whiteboxes. The same steps follow with a single stat.
yosys -l "$log" -p "
read_slang --keep-hierarchy --top $top -v $cells $*
hierarchy -check -top $top
proc
write_json ${json%.json}_elaborated.json

opt ram_* back_ram*
memory -nomap ram_* back_ram*
memory_libmap -lib +/lattice/lutrams_trellis.txt -lib +/lattice/brams_16kd.txt ram_* back_ram*
techmap -map +/lattice/lutrams_map_trellis.v -map +/lattice/brams_map_16kd.v ram_* back_ram*

synth_ecp5 -nowidelut -top $top -run :check
autoname
hierarchy -check
check -noinit
blackbox =A:whitebox
stat
write_json $json
"
