#!/bin/sh
# Digest of what a level's sign-off run reads: the signoff command's version,
# every file of the repository but the README, the documents and the run records,
# and each build file that the level's configuration names. make signoff runs a
# level's sign-off again only when this digest changes (Makefile).
# usage: sh scripts/signoff_inputs.sh signoff/LEVEL.toml
set -e
config=$1
test -f "$config" || { echo "no configuration $config" >&2; exit 1; }
{
  signoff --version
  git ls-files -z -- . ':!README.rst' ':!doc' ':!runs' | xargs -0 md5sum
  for file in $(grep -o '"build/[^"]*"' "$config" | tr -d '"' | sort -u); do
    if [ -f "$file" ]; then md5sum "$file"; else echo "missing $file"; fi
  done
} | md5sum
