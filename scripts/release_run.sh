#!/usr/bin/env bash
# Release run from a fresh clone

set -u -o pipefail

if [ $# -ne 3 ]; then
  echo "usage: $0 REPOSITORY COMMIT FOLDER" >&2
  exit 2
fi
repository=$1
commit=$2
folder=$(realpath -m "$3")
if [ -e "$folder" ]; then
  echo "release run: $folder exists; give a new folder" >&2
  exit 2
fi

# Clone the commit, with an empty build folder beside it
mkdir -p "$folder/build"
git clone --quiet "$repository" "$folder/repo" || exit 1
cd "$folder/repo" || exit 1
git checkout --quiet "$commit" || exit 1
ln -s ../build build
echo "release run: commit $(git rev-parse HEAD) in $folder/repo"

# Run a make target, with each line of its output time-stamped
stamped() {
  local log=$1
  shift
  echo "release run: $(date '+%F %T') make $*"
  make "$@" 2>&1 | while IFS= read -r line; do
    printf '%s %s\n' "$(date '+%F %T')" "$line"
  done > "$log"
  local status=${PIPESTATUS[0]}
  echo "release run: $(date '+%F %T') make $* ended with exit code $status"
  return "$status"
}

# Sign off every level, then write the hand-off views from the same tree
status=0
stamped "$folder/signoff.log" signoff SIGNOFF_JOBS="${SIGNOFF_JOBS:-8}" SIGNOFF_PARALLEL="${SIGNOFF_PARALLEL:-1}" || status=1
stamped "$folder/handoff.log" handoff || status=1
python3 scripts/step_times.py "$folder/signoff.log" > "$folder/signoff.times" || status=1
python3 scripts/step_times.py "$folder/handoff.log" > "$folder/handoff.times" || status=1
exit $status
