#!/bin/bash
# Packs a level's build folder into checkpoints/ and unpacks it again, so that a layout run
# whose stages take longer than one working session can go on from its last whole stage on
# a new machine, whose build folder starts empty.
#
#   scripts/checkpoint.sh pack LEVEL [FILE...]   build/LEVEL into checkpoints/LEVEL.tar.xz
#   scripts/checkpoint.sh pack-final LEVEL       the same for a finished level, final outputs only
#   scripts/checkpoint.sh unpack LEVEL           checkpoints/LEVEL.tar.xz into build/LEVEL
#   scripts/checkpoint.sh check LEVEL            the pack against its manifest
#
# pack takes the stage stamps, reports, logs and stage times, and each stage output that
# make tests for (1_synth.v, the stage databases, the views), with the given FILEs, paths
# inside build/LEVEL, on top. pack-final, for a level whose views are written, leaves out
# the databases of the stages before the final one and keeps what the level above and
# sign-off read (1_synth.v, final.odb, final.gds, final.v and the views); make at that
# level would run those stages again, and the level above reads it with PARTITION_FROZEN=1.
# pack and pack-final write checkpoints/LEVEL.txt beside the pack: the commit
# of the checkout, the stamps, and the SHA-256 of the pack and of every packed file.
# unpack checks the pack's SHA-256 against the manifest first, refuses a build/LEVEL that
# already holds stamps, and checks every unpacked file against the manifest after.
# make never reads checkpoints/: a stage is up to date after unpack only where the stamp's
# hash of its inputs' content matches the checkout's, and CI starts with an empty build.
set -euo pipefail

action=${1:-}
level=${2:-}
case "$level" in
  hank_channel|hank_pdc) ;;
  *) echo "usage: $0 pack|pack-final|unpack|check hank_channel|hank_pdc [FILE...]" >&2; exit 2 ;;
esac
shift 2

root=$(cd "$(dirname "$0")/.." && pwd)
build="$root/build/$level"
pack="$root/checkpoints/$level.tar.xz"
manifest="$root/checkpoints/$level.txt"

# Stage outputs that make tests for (the fourth argument of run_stage in the Makefile)
outputs=(1_synth.v 2_floorplan.odb 3_pdn.odb 4_1_global_place.odb 4_place.odb 5_cts.odb
  6_route.odb 6_eco.odb 6_closure.odb 6_windows.odb 6_holds.odb final.gds final.odb final.v)

check_files() {
  # Every file line of the manifest ("sha256  path") against the tree under build/
  local bad=0 count=0 sum path
  while read -r sum path; do
    count=$((count + 1))
    if [ ! -f "$root/build/$path" ]; then
      echo "missing: build/$path" >&2; bad=1
    elif [ "$(sha256sum "$root/build/$path" | cut -d' ' -f1)" != "$sum" ]; then
      echo "differs: build/$path" >&2; bad=1
    fi
  done < <(sed -n 's/^file //p' "$manifest")
  if [ "$count" -eq 0 ]; then
    echo "no file lines in $manifest" >&2; return 1
  fi
  [ "$bad" -eq 0 ] && echo "$count files match $manifest"
}

check_pack() {
  [ -f "$pack" ] || { echo "no pack $pack" >&2; return 1; }
  [ -f "$manifest" ] || { echo "no manifest $manifest" >&2; return 1; }
  local want
  want=$(sed -n 's/^pack \([0-9a-f]\{64\}\)$/\1/p' "$manifest")
  [ -n "$want" ] || { echo "no pack line in $manifest" >&2; return 1; }
  [ "$(sha256sum "$pack" | cut -d' ' -f1)" = "$want" ] || { echo "$pack does not match $manifest" >&2; return 1; }
  echo "$pack matches $manifest"
}

if [ "$action" = pack-final ]; then
  [ -f "$build/abstract/${level}_fast.lib" ] || { echo "no views in $build/abstract: pack-final is for a finished level" >&2; exit 1; }
  outputs=(1_synth.v final.gds final.odb final.v)
  action=pack
fi

case "$action" in
  pack)
    [ -d "$build/stamps" ] || { echo "no stamps in $build" >&2; exit 1; }
    mkdir -p "$root/checkpoints"
    cd "$root/build"
    list=$(mktemp)
    {
      find "$level/stamps" "$level/reports" "$level/logs" -type f
      for file in "${outputs[@]}"; do
        [ -f "$level/$file" ] && echo "$level/$file"
      done
      [ -d "$level/abstract" ] && find "$level/abstract" -type f
      for file in "$@"; do
        [ -e "$level/$file" ] || { echo "no $level/$file" >&2; exit 1; }
        find "$level/$file" -type f
      done
    } | sort -u > "$list"
    tar --create --file - --files-from "$list" --owner=0 --group=0 --numeric-owner \
      --mtime='2026-01-01 00:00:00' --sort=name | xz -T4 -6 > "$pack.new"
    mv "$pack.new" "$pack"
    {
      echo "# Checkpoint of build/$level, written by scripts/checkpoint.sh; make never reads it"
      echo "commit $(git -C "$root" rev-parse HEAD)$(git -C "$root" diff --quiet HEAD -- . ':!checkpoints' || echo ' with uncommitted changes')"
      for stamp in "$level"/stamps/*; do
        echo "stamp $(basename "$stamp") $(cat "$stamp")"
      done
      echo "pack $(sha256sum "$pack" | cut -d' ' -f1)"
      xargs -d '\n' sha256sum < "$list" | sed 's/^/file /'
    } > "$manifest"
    rm -f "$list"
    echo "$pack: $(stat -c %s "$pack") bytes, $(grep -c '^file ' "$manifest") files"
    ;;
  unpack)
    check_pack
    if [ -d "$build/stamps" ] && [ -n "$(ls -A "$build/stamps")" ]; then
      echo "$build already holds stamps: unpack only into an empty level folder" >&2; exit 1
    fi
    mkdir -p "$root/build"
    xz -dc "$pack" | tar --extract --file - --directory "$root/build"
    check_files
    ;;
  check)
    check_pack
    ;;
  *)
    echo "usage: $0 pack|pack-final|unpack|check hank_channel|hank_pdc [FILE...]" >&2; exit 2 ;;
esac
