#!/usr/bin/env bash
# Manifest of the hand-off folder: each file with its size, hash and the make target that built it.
# Usage: scripts/manifest.sh FOLDER TARGET:FILE...  (only the file's name is looked for in FOLDER)
set -euo pipefail
cd "$(dirname "$0")/.."

folder=$1
shift
manifest=$folder/MANIFEST
failed=0

fail() {
    echo "manifest: $*" >&2
    failed=1
}

# Supply pins on M8 and the obstructions, which the chip's grid and router rely on
check_lef() {
    local lef=$1 net use
    for net in VDD VSS; do
        use=$([ "$net" = VDD ] && echo POWER || echo GROUND)
        if ! awk -v net="$net" -v use="$use" '
            $1 == "PIN" && $2 == net { inside = 1 }
            inside && $1 == "USE" && $2 == use { used = 1 }
            inside && $1 == "LAYER" && $2 == "M8" { m8 = 1 }
            inside && $1 == "END" && $2 == net { inside = 0 }
            END { exit !(used && m8) }' "$lef"; then
            fail "$lef: no $net pin with USE $use on M8"
        fi
    done
    grep -q '^\s*OBS\b' "$lef" || fail "$lef: no obstructions"
    [ "$(grep -c '^\s*DIRECTION \(INPUT\|OUTPUT\)' "$lef")" -gt 0 ] || fail "$lef: no signal pins"
}

commit=$(git rev-parse HEAD)
if [ -n "$(git status --porcelain --untracked-files=no)" ]; then
    state="with uncommitted changes to tracked files"
else
    state="clean"
fi

lines=()
for item in "$@"; do
    target=${item%%:*}
    name=$(basename "${item#*:}")
    file=$folder/$name
    if [ ! -s "$file" ]; then
        fail "$file is missing or empty"
        continue
    fi
    case $name in
        *.lef) check_lef "$file" ;;
    esac
    lines+=("$(printf '%-28s %11s  %s  make %s' "$name" "$(stat -c %s "$file")" \
        "$(sha256sum "$file" | cut -d' ' -f1)" "$target")")
done

if [ "$failed" -ne 0 ]; then
    rm -f "$manifest"
    exit 1
fi

{
    echo "ponoka_dpm hand-off views"
    echo "commit $commit, working tree $state"
    echo "built by make handoff in $folder"
    echo
    printf '%-28s %11s  %-64s  %s\n' file bytes sha256 "made by"
    printf '%s\n' "${lines[@]}"
} > "$manifest"
cat "$manifest"
