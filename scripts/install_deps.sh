#!/usr/bin/env bash
# Installs the Debian packages the checks use and stops on any tool that is missing.
set -euo pipefail

debian_packages=(make rsync)
missing=()
for package in "${debian_packages[@]}"; do
    dpkg -s "$package" >/dev/null 2>&1 || missing+=("$package")
done
if [ "${#missing[@]}" -gt 0 ]; then
    apt-get update
    DEBIAN_FRONTEND=noninteractive apt-get install -y "${missing[@]}"
fi

# Installed with the machine image; none of these can come from a registry.
status=0
for command in $(grep -v '^#' "$(dirname "$0")/../tools/required_commands"); do
    if ! command -v "$command" >/dev/null 2>&1; then
        echo "missing tool: $command" >&2
        status=1
    fi
done

/usr/bin/python3 -c "import numpy" || { echo "missing Python module: numpy" >&2; status=1; }
exit "$status"
