#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# xcheck.sh : four-state Icarus run, control outputs after reset
# -----------------------------------------------------------------------------

set -euo pipefail
cd "$(dirname "$0")/.."

out=build/xcheck
mkdir -p "$out"
platform=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog

# Icarus can't parse the SRAM models' specify blocks: run-time copies without them
for model in fakeram_256x64.v fakeram_256x128.v fakeram7_256x32.v; do
  sed '/^\s*specify/,/^\s*endspecify/d' "$platform/$model" >"$out/$model"
done

# The cell model is read as installed. Its $setuphold checks drive the ICG's
# delayed inputs, so stripping them leaves every gated clock unknown.
iverilog -g2012 -gsupported-assertions -o "$out/xcheck.vvp" -s chert_zsa_xcheck \
  rtl/zsa_pkg.sv rtl/lib/*.sv rtl/channel/*.sv rtl/header/*.sv rtl/top/*.sv \
  "$out/fakeram_256x64.v" "$out/fakeram_256x128.v" "$out/fakeram7_256x32.v" \
  "$platform/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  tests/xcheck/chert_zsa_xcheck.sv 2>&1 | tee "$out/compile.log"

vvp -n "$out/xcheck.vvp" "$@" | tee "$out/run.log"
grep -q "^XCHECK PASS" "$out/run.log"
