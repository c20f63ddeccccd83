#!/usr/bin/env bash
# Packages that the build needs beyond the machine image
set -euo pipefail

missing=()
for command in signoff verilator yosys openroad klayout python3 tclsh make; do
  command -v "$command" >/dev/null || missing+=("$command")
done
if [ ${#missing[@]} -gt 0 ]; then
  echo "missing on this machine, not installable from the package registry: ${missing[*]}"
  exit 1
fi
