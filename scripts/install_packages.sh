#!/usr/bin/env bash
set -euo pipefail
export DEBIAN_FRONTEND=noninteractive

# tcllib: Tcl scripts of the flow and checks
# xvfb, xauth: xvfb-run for the placement and layout pictures
# rumur: make model
packages=(tcllib xvfb xauth rumur)

missing=()
for package in "${packages[@]}"; do
    dpkg -s "$package" > /dev/null 2>&1 || missing+=("$package")
done
if ((${#missing[@]})); then
    echo "installing ${missing[*]}"
    apt-get update -qq
    apt-get install -y -qq "${missing[@]}"
fi
for package in "${packages[@]}"; do
    dpkg -s "$package" > /dev/null 2>&1 || { echo "install_packages: $package is not installed"; exit 1; }
done
command -v xvfb-run > /dev/null || { echo "install_packages: no xvfb-run after installing xvfb"; exit 1; }
echo "install_packages: ${packages[*]} present"
