#pragma once

// Internal signals made public by tb.vlt and ecp5_models.sv
#ifndef CHORUS_NETLIST
#define SIG_RST_SMP (root->chorus_top__DOT__rst_smp)
#define SIG_RST_SYS125 (root->chorus_top__DOT__rst_sys125)
#define SIG_RST_SYS62 (root->chorus_top__DOT__rst_sys62)
#define SIG_RST_QSPI (root->chorus_top__DOT__rst_qspi)
#define SIG_SMP_COUNT (root->chorus_top__DOT__capture_count)
#define SIG_SMP_I (root->chorus_top__DOT__capture_i)
#define SIG_SMP_Q (root->chorus_top__DOT__capture_q)
#define SIG_CAPTURE_VALID (root->chorus_top__DOT__capture_valid)
#define SIG_HOLD_FROZEN (root->chorus_top__DOT__hold_frozen)
#define SIG_HOLD_ADVANCE (root->chorus_top__DOT__hold_advance)
#define SIG_HOLD_HELD (root->chorus_top__DOT__hold_held)
#define SIG_HOLD_SEQUENCE (root->chorus_top__DOT__hold_sequence)
#define SIG_CTRL_RESET_HOLD (root->chorus_top__DOT__ctrl_reset_hold)
#define SIG_CTRL_RESET_COUNT(domain) (root->chorus_top__DOT__ctrl_reset_count[domain])
#define SIG_UPD_READY_FORCE_ENABLE (root->chorus_top__DOT__upd_ready__VforceEn)
#define SIG_UPD_READY_FORCE_VALUE (root->chorus_top__DOT__upd_ready__VforceVal)
#define SIG_SMP_RESET_IN (root->chorus_top__DOT__smp_sync__DOT__reset_in)
#define SIG_CLK_SYS62 (root->chorus_top__DOT__pll__DOT__pll__DOT__clkos_drive)
#define SIG_CLK_SYS125 (root->chorus_top__DOT__pll__DOT__pll__DOT__clkop_drive)
#define SIG_PLL_PARAM(name) (root->chorus_top__DOT__pll__DOT__pll__DOT__##name)
#define SIG_PLL_DRIVE(name) (root->chorus_top__DOT__pll__DOT__pll__DOT__##name)
#define LANE_TAP(n) (root->chorus_top__DOT__sample_capture__DOT__g_lane__BRA__##n##__KET____DOT__io_cell__DOT__delay__DOT__tap)
#else
// SYNTHESIZED NETLIST
// The netlist is flat, so a name of the RTL hierarchy such as pll.pll is one
// escaped identifier, which Verilator spells with hex codes for '.', '['
// and ']'. Top-level nets keep their names and netlist.vlt makes them public.
#define NETLIST_NAME(name) (root->chorus_top__DOT__##name)
#define SIG_RST_SMP NETLIST_NAME(rst_smp)
#define SIG_RST_SYS125 NETLIST_NAME(rst_sys125)
#define SIG_RST_SYS62 NETLIST_NAME(rst_sys62)
#define SIG_RST_QSPI NETLIST_NAME(rst_qspi)
#define SIG_SMP_COUNT NETLIST_NAME(capture_count)
#define SIG_SMP_I NETLIST_NAME(capture_i)
#define SIG_SMP_Q NETLIST_NAME(capture_q)
#define SIG_CAPTURE_VALID NETLIST_NAME(capture_valid)
#define SIG_HOLD_FROZEN NETLIST_NAME(hold_frozen)
#define SIG_HOLD_ADVANCE NETLIST_NAME(hold_advance)
#define SIG_HOLD_HELD NETLIST_NAME(hold_held)
#define SIG_HOLD_SEQUENCE NETLIST_NAME(hold_sequence)
#define SIG_CTRL_RESET_HOLD NETLIST_NAME(ctrl_reset_hold)
#define SIG_CTRL_RESET_COUNT(domain) netlist_missing("ctrl_reset_count")
#define SIG_UPD_READY_FORCE_ENABLE (*netlist_flag("upd_ready"))
#define SIG_UPD_READY_FORCE_VALUE (*netlist_flag("upd_ready"))
#define SIG_SMP_RESET_IN NETLIST_NAME(smp_sync__02ereset_in)
#define SIG_CLK_SYS62 NETLIST_NAME(pll__02epll__DOT__clkos_drive)
#define SIG_CLK_SYS125 NETLIST_NAME(pll__02epll__DOT__clkop_drive)
#define SIG_PLL_PARAM(name) NETLIST_NAME(pll__02epll__DOT__##name)
#define SIG_PLL_DRIVE(name) NETLIST_NAME(pll__02epll__DOT__##name)
#define LANE_TAP(n) NETLIST_NAME(sample_capture__02eg_lane__05b##n##__05d__02eio_cell__02edelay__DOT__tap)

// The hold counters of the CONTROL resets are merged away by synthesis, so
// a case that needs them stops here instead of reading a wrong value.
[[noreturn]] inline unsigned netlist_missing(const char* name) {
  std::fprintf(stderr, "harness: %s is not in the synthesized netlist\n", name);
  std::exit(3);
}
[[noreturn]] inline CData* netlist_flag(const char* name) {
  std::fprintf(stderr, "harness: %s cannot be forced in the synthesized netlist\n", name);
  std::exit(3);
}
#endif

#define SIG_DELAY_TAP(lane) ((lane) == 0 ? LANE_TAP(0) : (lane) == 1 ? LANE_TAP(1) : (lane) == 2 ? LANE_TAP(2) : LANE_TAP(3))

// Output enables of sdram_dq. A bidirectional port has them, but a port that
// synthesis turned into a plain output is driven all the time.
template <typename Top>
auto sdram_dq_enables(Top* pins, int) -> decltype(uint32_t(pins->sdram_dq__en)) {
  return pins->sdram_dq__en;
}
template <typename Top>
uint32_t sdram_dq_enables(Top*, long) {
  return 0xFFFF;
}
#define PIN_SDRAM_DQ_EN sdram_dq_enables(top, 0)
