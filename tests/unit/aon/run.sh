#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
bench_dir="$root/tests/unit/aon"
build="${BUILD_DIR:-$root/build/unit/aon}"
rtl="${RTL_DIR:-$root/rtl}"
cells="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"
mkdir -p "$build"

passed=0
failed=0
selected=" ${*:-lint corrector pwr ring_cfg} "

# The top is built against a stand-in estimator. It drives every output to
# its unclamped value while in reset, so a clamp that leaks shows, and runs
# one fixed script of events, shadow writes and a swap after its reset.
cat > "$build/estimator_standin.sv" <<'EOF'
module estimator #(parameter int N_ROT = 3) (
  input  logic         clk,
  input  logic         rst,
  input  logic         stop,
  input  logic [31:0]  lb_iq,
  input  logic         lb_stb,
  input  logic         lb_chain,
  input  logic [31:0]  tx0_iq,
  input  logic         tx0_stb,
  input  logic [31:0]  tx1_iq,
  input  logic         tx1_stb,
  input  logic [1:0]   ref_break,
  input  logic         cfg_chain,
  input  logic         cfg_intake,
  input  logic         cfg_bs_enable,
  input  logic [9:0]   cfg_delay,
  input  logic [17:0]  cfg_sqrt_lambda,
  input  logic [15:0]  cfg_reg_period,
  input  logic [15:0]  cfg_reg_amp,
  input  logic [15:0]  cfg_bs_period,
  input  logic [2:0]   cfg_bs_alpha,
  input  logic [25:0]  cfg_rii_floor,
  input  logic [25:0]  cfg_rii_init,
  input  logic [31:0]  cfg_e_min,
  input  logic [255:0] cfg_align_taps,
  input  logic [31:0]  cfg_lb_dc,
  input  logic [31:0]  cfg_lb_image,
  input  logic [71:0]  cfg_c_tap,
  input  logic [71:0]  cfg_c_dc,
  input  logic         ref_cfg_wr,
  input  logic [1:0]   coef_cfg_wr,
  input  logic [35:0]  coef_rd_data,
  input  logic         coef_ready,
  output logic         coef_lock,
  output logic         coef_rd_chain,
  output logic [2:0]   coef_rd_index,
  output logic         coef_wr_valid,
  output logic         coef_wr_chain,
  output logic [2:0]   coef_wr_index,
  output logic [35:0]  coef_wr_data,
  output logic         coef_swap,
  output logic         coef_swap_chain,
  output logic [10:0]  events,
  output logic         idle,
  output logic [22:0]  scan_out
);
  logic [8:0] step;
  assign scan_out = rst ? '1 : '0;
  always_ff @(posedge clk) begin
    if (rst) begin
      step <= 9'd0;
      coef_lock <= 1'b1;
      coef_rd_chain <= 1'b1;
      coef_rd_index <= 3'd7;
      coef_wr_valid <= 1'b1;
      coef_wr_chain <= 1'b1;
      coef_wr_index <= 3'd7;
      coef_wr_data <= {36{1'b1}};
      coef_swap <= 1'b1;
      coef_swap_chain <= 1'b1;
      events <= {11{1'b1}};
      idle <= 1'b0;
    end else begin
      if (step != 9'h1FF && !stop) step <= step + 9'd1;
      coef_lock <= 1'b0;
      coef_rd_chain <= cfg_chain;
      coef_rd_index <= 3'd0;
      coef_wr_valid <= (step >= 9'd200) && (step < 9'd208);
      coef_wr_chain <= cfg_chain;
      coef_wr_index <= 3'(step - 9'd200);
      coef_wr_data <= {18'(step), 18'(-int'(step))};
      coef_swap <= (step == 9'd210);
      coef_swap_chain <= cfg_chain;
      if (step >= 9'd100 && step < 9'd111) events <= 11'(1 << (step - 9'd100));
      else if (step == 9'd112) events <= 11'h040;
      else if (step == 9'd113) events <= 11'h100;
      else if (step == 9'd114 || step == 9'd115) events <= 11'h400;
      else events <= 11'd0;
      idle <= (step > 9'd220);
    end
  end
endmodule
EOF

rtl_aon="$rtl/reset_sync.sv $rtl/sync_2ff.sv $rtl/clock_gate.sv $rtl/iso_and.sv
  $rtl/iso_or.sv $rtl/iso_clamp.sv $rtl/corrector.sv $rtl/pwr_ctrl.sv
  $rtl/ring_hop.sv $rtl/cfg_regs.sv $rtl/iqc.sv"
kit="$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v $cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
vflags="--binary --timing -j 2 -Wno-fatal -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-lint -Wno-style --x-assign unique --x-initial unique"

# Lint of the RTL with every warning on. The only warning allowed from
# these files is the unread scan_in, which scan insertion connects.
if [[ "$selected" != *" lint "* ]]; then
  :
elif [ ! -d "$cells" ]; then
  echo "FAIL lint: kit cell models not found in $cells"
  failed=$((failed + 1))
else
  verilator --lint-only -Wall -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-DECLFILENAME --top-module iqc \
    $kit $rtl_aon "$build/estimator_standin.sv" > "$build/lint.log" 2>&1
  grep -E '^%(Error|Warning)' "$build/lint.log" | grep -v -e '^%Warning-[A-Z]*: [^ ]*asap7sc7p5t' \
    -e '^%Warning-[A-Z]*: [^ ]*estimator_standin' -e "Signal is not used: 'scan_in'" \
    -e '^%Error: Exiting due to' > "$build/lint_own.log"
  if [ ! -s "$build/lint.log" ] || grep -q . "$build/lint_own.log"; then
    head -20 "$build/lint_own.log"
    echo "FAIL lint (see $build/lint.log)"
    failed=$((failed + 1))
  else
    echo "PASS lint"
    passed=$((passed + 1))
  fi
fi

run_bench() {
  local name=$1
  local top=$2
  shift 2
  local dir="$build/$name"
  [[ "$selected" == *" $name "* ]] || return 0
  rm -rf "$dir"
  mkdir -p "$dir"
  if ! verilator $vflags --Mdir "$dir/obj" --top-module "$top" -o "$dir/sim" "$@" > "$dir/build.log" 2>&1; then
    echo "FAIL $name: build failed (see $dir/build.log)"
    failed=$((failed + 1))
    return
  fi
  if timeout 600 "$dir/sim" +verilator+seed+${SEED:-1} > "$dir/run.log" 2>&1 && grep -q "^PASS $top" "$dir/run.log"; then
    grep -E '^(corrector|pwr|ring):' "$dir/run.log"
    echo "PASS $name"
    passed=$((passed + 1))
  else
    grep -E 'ERROR|FAIL|^(corrector|pwr|ring):' "$dir/run.log" | head -20
    echo "FAIL $name (see $dir/run.log)"
    failed=$((failed + 1))
  fi
}

run_bench corrector tb_corrector "$rtl/corrector.sv" "$bench_dir/tb_corrector.sv"
run_bench pwr tb_pwr "$rtl/reset_sync.sv" "$rtl/sync_2ff.sv" "$rtl/pwr_ctrl.sv" "$bench_dir/tb_pwr.sv"
run_bench ring_cfg tb_ring_cfg $kit $rtl_aon "$build/estimator_standin.sv" "$bench_dir/tb_ring_cfg.sv"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
