#!/usr/bin/env bash
# Installed tools check
missing=0
for tool in signoff gatesyn laypnr eqcheck openroad verilator python3; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "tools: $tool is missing"
    missing=1
  fi
done
exit "$missing"
