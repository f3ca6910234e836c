#!/bin/bash
# synthesizes both levels with each PAGES_PER_DIE from 1 to 4 through the flow's own script
set -euo pipefail
cd "$(dirname "$0")/.."
out=build/size_sweep
mkdir -p $out

for pages in 1 2 3 4; do
    dir=$out/pages_$pages
    mkdir -p $dir
    sed "s/PAGES_PER_DIE = [0-9]*;/PAGES_PER_DIE = $pages;/" rtl/common/bbm_pkg.sv > $dir/bbm_pkg.sv
    sed "s|rtl/common/bbm_pkg.sv|$dir/bbm_pkg.sv|" rtl/files_channel.f > $dir/files_channel.f
    sed "s|rtl/common/bbm_pkg.sv|$dir/bbm_pkg.sv|" rtl/files_top.f > $dir/files_top.f
    mkdir -p $dir/bbm_channel $dir/bbm_top
    (DESIGN=bbm_channel OUT=$dir/bbm_channel FILELISTS="$dir/files_channel.f" BLACKBOXES= \
        yosys -q -c flow/synth.tcl > $dir/bbm_channel/synth.log 2>&1 &&
     DESIGN=bbm_top OUT=$dir/bbm_top FILELISTS="$dir/files_top.f $dir/files_channel.f" BLACKBOXES=bbm_channel \
        yosys -q -c flow/synth.tcl > $dir/bbm_top/synth.log 2>&1) &
done
wait

printf "%-14s %14s %14s\n" PAGES_PER_DIE bbm_channel bbm_top
for pages in 1 2 3 4; do
    dir=$out/pages_$pages
    channel=$(awk '/cells$/ {print $1; exit}' $dir/bbm_channel/synth.rpt)
    top=$(awk '/cells$/ {print $1; exit}' $dir/bbm_top/synth.rpt)
    printf "%-14s %14s %14s\n" $pages $channel $top
done
