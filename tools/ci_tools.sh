# -----------------------------------------------------------------------------
# ci_tools.sh : the team's tools must be on PATH for CI
# -----------------------------------------------------------------------------
for tool in gatesyn laypnr poppy eqcheck; do
  if ! command -v "$tool" >/dev/null; then
    echo "missing tool: $tool"
    exit 1
  fi
  "$tool" --version 2>/dev/null | head -n 1
done
