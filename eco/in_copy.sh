#!/bin/sh
# Runs a command inside the patched copy, so that the relative paths of the flow's
# scripts name the copy's constraints and files.
copy=$1
shift
cd "$copy" && exec "$@"
