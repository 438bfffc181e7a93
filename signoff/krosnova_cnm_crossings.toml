# ============================================================================
# krosnova_cnm_crossings.toml
# Crossings of releases 1.5 to 1.8
# ============================================================================

[[crossing]]
scheme = "qualified"
from   = ["u_sync.committed_core*", "u_sync.release_held*", "u_sync.committed_sensor*", "u_sync.u_core_status.held*", "u_sync.u_sensor_status.held*"]
reason = "configuration sets and status snapshots are held still from request to acknowledge and captured only under the synchronized request"

[[crossing]]
scheme = "synchroniser"
from   = ["u_sync.u_core_tx.req*", "u_sync.u_core_rx.ack*", "u_sync.u_sensor_tx.req*", "u_sync.u_sensor_rx.ack*",
          "u_sync.u_core_status.u_tx.req*", "u_sync.u_core_status.u_rx.ack*",
          "u_sync.u_sensor_status.u_tx.req*", "u_sync.u_sensor_status.u_rx.ack*"]
reason = "four-phase handshake lines, each a level held until the other side answers or its own side is reset"

# The reset states tell pclk of a core or sensor reset. Each is held longer
# than a pclk period, so pclk samples every reset that takes hold.
[[crossing]]
scheme = "synchroniser"
from   = ["u_sync.core_resetting*"]
reason = "the core's reset state, held 16 clk periods past the reset (12.8 ns at 800 ps), longer than the 10 ns pclk period"

[[crossing]]
scheme = "synchroniser"
from   = ["u_sync.sens_ready*"]
reason = "the sensor's reset state, which changes at sens_clk edges and so holds at least 20 ns, two pclk periods"

[[crossing]]
scheme = "synchroniser"
from   = ["u_sweep.core_ready*", "u_engine.pause_hold*", "u_sensor.temp_alarm*"]
reason = "status levels copied into STATUS; a change that a reset of their domain undoes within one pclk period can go unseen, and the copy then shows the later value"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn", "sens_rst_n"]
modes  = ["func"]
reason = "each reset pin enters its own domain through a two-stage synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn", "sens_rst_n"]
modes  = ["shift"]
reason = "in shift mode the resets bypass their synchronizers and follow the pins, which the tester holds still while it shifts"
