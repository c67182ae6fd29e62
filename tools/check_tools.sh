#!/usr/bin/env bash
# Installed design tools
set -uo pipefail

# the team's tools, by their versions
missing=0
for tool in gatesyn eqcheck laypnr poppy; do
  if command -v "$tool" >/dev/null 2>&1; then
    echo "check_tools: $("$tool" --version 2>&1 | head -1)"
  else
    echo "check_tools: $tool is not installed"
    missing=1
  fi
done

# the open tools that sign-off and the layout scripts run
for tool in signoff openroad sta klayout; do
  if command -v "$tool" >/dev/null 2>&1; then
    echo "check_tools: $tool at $(command -v "$tool")"
  else
    echo "check_tools: $tool is not installed"
    missing=1
  fi
done
exit $missing
