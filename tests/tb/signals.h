#pragma once

// Internal signals made public by tb.vlt and ecp5_models.sv
#define SIG_RST_SMP (root->chorus_top__DOT__rst_smp)
#define SIG_RST_SYS125 (root->chorus_top__DOT__rst_sys125)
#define SIG_RST_SYS62 (root->chorus_top__DOT__rst_sys62)
#define SIG_RST_QSPI (root->chorus_top__DOT__rst_qspi)
#define SIG_SMP_COUNT (root->chorus_top__DOT__smp_count)
#define SIG_SMP_I (root->chorus_top__DOT__smp_i)
#define SIG_SMP_Q (root->chorus_top__DOT__smp_q)
#define SIG_CTRL_RESET_HOLD (root->chorus_top__DOT__ctrl_reset_hold)
#define SIG_CTRL_RESET_COUNT(domain) (root->chorus_top__DOT__ctrl_reset_count[domain])
#define SIG_SMP_RESET_IN (root->chorus_top__DOT__smp_sync__DOT__reset_in)
#define SIG_CLK_SYS62 (root->chorus_top__DOT__pll__DOT__pll__DOT__clkos_drive)
#define SIG_CLK_SYS125 (root->chorus_top__DOT__pll__DOT__pll__DOT__clkop_drive)
#define SIG_PLL_PARAM(name) (root->chorus_top__DOT__pll__DOT__pll__DOT__##name)
#define SIG_PLL_DRIVE(name) (root->chorus_top__DOT__pll__DOT__pll__DOT__##name)
#define LANE_TAP(n) (root->chorus_top__DOT__sample_capture__DOT__g_lane__BRA__##n##__KET____DOT__io_cell__DOT__delay__DOT__tap)
#define SIG_DELAY_TAP(lane) ((lane) == 0 ? LANE_TAP(0) : (lane) == 1 ? LANE_TAP(1) : (lane) == 2 ? LANE_TAP(2) : LANE_TAP(3))
