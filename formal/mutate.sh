#!/usr/bin/env bash
# ==========================================================================
# mutate.sh : mutated copies of frozen RTL for the proofs
# ==========================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:?usage: mutate.sh OUTPUT_DIRECTORY}
mkdir -p "$out"

# Copy SOURCE as module NAME with one Perl substitution applied. A pattern
# that matches no text, or more than once, stops the run, so a change in
# the RTL cannot leave a copy that is silently the original.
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

# 15: served_one stuck at 0
mutate config_loader.sv config_loader config_loader_m15 \
    '$text =~ s/\(!rec0_valid \| !served_one\)/(!rec0_valid | 1'"'"'b1)/g'

# 108: remainder cleared in every cycle of TARGET_WRAP
mutate time_cycle.sv time_cycle time_cycle_m108 \
    '$text =~ s/(work_sec <= sec_step;\n)(\s+end else begin\n\s+dividend  <= work\[29:0\];)/$1                    remainder <= 32'"'"'d0;\n$2/g'

# --------------------------------------------------------------------------
# Bad inputs, each a change that the ports do show
# --------------------------------------------------------------------------

# port 0 ready whatever the arbiter picks
mutate config_loader.sv config_loader config_loader_bad \
    '$text =~ s/assign rec0_ready = !stage_busy & !pick_one;/assign rec0_ready = !stage_busy;/g'

# remainder set to 1 instead of cleared before a division
mutate time_cycle.sv time_cycle time_cycle_bad \
    '$text =~ s/(dividend  <= work\[29:0\];\n\s+remainder <= 32)'"'"'d0;/$1'"'"'d1;/g'
