#!/usr/bin/env bash
# are through global placement from a clean build, with its checks and the early sign-off run
set -euo pipefail
cd "$(dirname "$0")/.."

start=$(date +%s)
make are-clean
make THREADS="${THREADS:-4}" ci-flow
echo "ci_flow: done in $(( $(date +%s) - start )) s"
