#!/usr/bin/env bash
# usage: scripts/signoff_at.sh COMMIT FOLDER [TARGET [MAKE ARGUMENTS]]
# Rebuilds one commit from a clean checkout in FOLDER, apart from the working
# tree, and runs make TARGET there: by default the whole sign-off of every
# level and the project's checks, or signoff-part or signoff-top alone, with
# any further arguments (VARIANT=sp for the single-port derivative).
set -euo pipefail

commit=$(git rev-parse --verify "$1^{commit}")
folder=$2
target=${3:-signoff}
shift $(( $# < 3 ? $# : 3 ))
if [ -e "$folder" ]; then
  echo "$folder exists; give a new folder"
  exit 1
fi

git clone --quiet --no-checkout "$(git rev-parse --show-toplevel)" "$folder"
git -C "$folder" checkout --quiet --detach "$commit"
cd "$folder"
echo "commit $commit in $folder, make $target $*"
make "$target" "$@" 2>&1 | tee signoff.log
