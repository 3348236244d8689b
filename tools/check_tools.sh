#!/usr/bin/env bash
# Tool presence and versions
set -u
status=0

# Report each tool the flow calls, and fail on a missing one
for tool in signoff verilator yosys openroad sta klayout gatesyn laypnr poppy eqcheck; do
  if command -v "$tool" >/dev/null; then
    case "$tool" in
      gatesyn|eqcheck) version=$("$tool" --version 2>&1 | head -1) ;;
      laypnr) version=$("$tool" -version 2>&1 | head -1) ;;
      poppy) version=$("$tool" --version 2>&1 | head -1) ;;
      verilator) version=$("$tool" --version 2>&1 | head -1) ;;
      *) version=$(command -v "$tool") ;;
    esac
    echo "found $tool: $version"
  else
    echo "missing tool: $tool"
    status=1
  fi
done
exit $status
