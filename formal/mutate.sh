#!/usr/bin/env bash
# ==========================================================================
# mutate.sh : mutated copies of the RTL for the proofs
# ==========================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:?usage: mutate.sh OUTPUT_DIRECTORY}
mkdir -p "$out"

# Copy SOURCE as module NAME with one Perl substitution applied. A pattern
# that matches no text, or more than once, stops the run, so a change in
# the RTL cannot leave a copy that is silently the original. A change that
# needs several substitutions checks each count and yields 1 only if all
# of them match.
mutate() {
    local source=$1 module=$2 name=$3 expression=$4
    local target="$out/$name.sv"

    if [[ ! -s "$root/rtl/$source" ]]; then
        echo "mutate.sh: rtl/$source not found" >&2
        exit 1
    fi
    MODULE="$module" NAME="$name" perl -0777 -ne '
        my $text = $_;
        my $count = ('"$expression"') || 0;
        die "pattern matched $count times\n" unless $count == 1;
        $text =~ s/^module $ENV{MODULE}\b/module $ENV{NAME}/m or die "module $ENV{MODULE} not found\n";
        print $text;
    ' "$root/rtl/$source" > "$target.tmp" || { rm -f "$target.tmp"; echo "mutate.sh: $name from $source failed" >&2; exit 1; }
    mv "$target.tmp" "$target"
}

# --------------------------------------------------------------------------
# Survivors of the mutation check
# --------------------------------------------------------------------------

# 16: served_one stuck at 0
mutate config_loader.sv config_loader config_loader_m16 \
    '$text =~ s/\(!rec0_valid \| !served_one\)/(!rec0_valid | 1'"'"'b1)/g'

# 27: bit 1 of the write burst count left out of busy
mutate host_bridge.sv host_bridge host_bridge_m27 \
    '$text =~ s/\|\| \(w_bursts != 2'"'"'d0\);/|| ({1'"'"'b0, w_bursts[0]} != 2'"'"'d0);/g'

# 109: remainder cleared in every cycle of TARGET_WRAP
mutate time_cycle.sv time_cycle time_cycle_m109 \
    '$text =~ s/(work_sec <= sec_step;\n)(\s+end else begin\n\s+dividend  <= work\[29:0\];)/$1                    remainder <= 32'"'"'d0;\n$2/g'

# --------------------------------------------------------------------------
# Listed misses, each a change that the unit's ports show
# --------------------------------------------------------------------------

# 91: kill left out of the update enable of the last word of edge pair 2
mutate refresh_engine.sv refresh_engine refresh_engine_m91 \
    '$text =~ s/(refresh_edge u_last \(\n(?:.*\n)*?\s+\.merge_valid  \()merge_write & ~kill\)/$1(p == 2) ? merge_write : (merge_write \& ~kill))/g'

# 103: the write burst sequencer busy without its active burst
mutate host_burst.sv host_burst host_burst_m103 \
    '$text =~ s/assign busy = active_valid \|\| skid_valid;/assign busy = 1'"'"'b0 || skid_valid;/g'
mutate host_bridge.sv host_bridge host_bridge_m103 \
    '$text =~ s/host_burst( #\(\n\s+\.PAIR \(1'"'"'b0\)\n\s+\) u_write_burst)/host_burst_m103$1/g'

# 104: bit 1 of the request count of host_port read as 1
mutate host_port.sv host_port host_port_m104 \
    '(($text =~ s/(logic \[1:0\] held;\n)/$1    logic [1:0] held_q;\n\n    assign held = {1'"'"'b1, held_q[0]};\n/g) == 1
      && ($text =~ s/(\n\s+)held <= /$1held_q <= /g) == 4) ? 1 : 0'

# --------------------------------------------------------------------------
# Bad inputs, each a change that the ports do show
# --------------------------------------------------------------------------

# port 0 ready whatever the arbiter picks
mutate config_loader.sv config_loader config_loader_bad \
    '$text =~ s/assign rec0_ready = !stage_busy & !pick_one;/assign rec0_ready = !stage_busy;/g'

# remainder set to 1 instead of cleared before a division
mutate time_cycle.sv time_cycle time_cycle_bad \
    '$text =~ s/(dividend  <= work\[29:0\];\n\s+remainder <= 32)'"'"'d0;/$1'"'"'d1;/g'
