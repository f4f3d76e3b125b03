#!/usr/bin/env bash
# Run-time copy of the ASAP7 platform, without the withdrawn register file
set -euo pipefail

source_dir=${1:-${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7}
kit_dir=${2:-build/kit/asap7}
withdrawn=fakeregfile_128x64

if [[ ! -f $source_dir/config.mk ]]; then
    echo "kit_setup: no ASAP7 platform in $source_dir" >&2
    exit 1
fi

# Copy
# The withdrawn macro is excluded and, with --delete-excluded, also removed
# from an older copy. The Liberty files unpacked below have no source file,
# so they are protected from --delete and are not unpacked again.
mkdir -p "$kit_dir"
rsync -a --delete --delete-excluded \
    --filter="- *${withdrawn}*" \
    --filter="P lib/NLDM/asap7sc7p5t_*_nldm_*.lib" \
    "$source_dir/" "$kit_dir/"

# Unpack Liberty
# LVT is the main flavour, and the layout's repair may also use RVT and SLVT.
# The SEQ and macro libraries ship unpacked.
for flavour in LVT RVT SLVT; do
    for corner in SS TT FF; do
        for packed in "$kit_dir"/lib/NLDM/asap7sc7p5t_*_${flavour}_${corner}_nldm_*.lib.gz; do
            plain=${packed%.gz}
            if [[ ! -s $plain || $packed -nt $plain ]]; then
                gunzip -c "$packed" >"$plain.part"
                mv "$plain.part" "$plain"
            fi
        done
    done
done

# Withdrawn macro check
leftover=$(find "$kit_dir" -name "*${withdrawn}*")
named=$(grep -rIl "$withdrawn" "$kit_dir" || true)
if [[ -n $leftover || -n $named ]]; then
    echo "kit_setup: $withdrawn is still in $kit_dir:" $leftover $named >&2
    exit 1
fi

# Macro views
for macro in fakeregfile_64x64 fakeram_256x64; do
    for view in "lef/$macro.lef" "lib/NLDM/$macro.lib"; do
        if [[ ! -s $kit_dir/$view ]]; then
            echo "kit_setup: $kit_dir/$view is missing" >&2
            exit 1
        fi
    done
done

echo "kit_setup: $kit_dir ready"
