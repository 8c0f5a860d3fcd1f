#!/usr/bin/env bash
# usage: scripts/signoff_at.sh COMMIT FOLDER
# Rebuilds every level of one commit from a clean checkout in FOLDER, apart
# from the working tree, and runs the whole sign-off and the project's checks.
set -euo pipefail

commit=$(git rev-parse --verify "$1^{commit}")
folder=$2
if [ -e "$folder" ]; then
  echo "$folder exists; give a new folder"
  exit 1
fi

git clone --quiet --no-checkout "$(git rev-parse --show-toplevel)" "$folder"
git -C "$folder" checkout --quiet --detach "$commit"
cd "$folder"
echo "commit $commit in $folder"
make signoff 2>&1 | tee signoff.log
