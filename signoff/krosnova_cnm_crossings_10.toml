# ============================================================================
# krosnova_cnm_crossings_10.toml
# Crossings of releases 1.0 to 1.4
# ============================================================================

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "qualified"
from   = ["u_sync.committed_core*", "u_sync.release_held*", "u_sync.committed_sensor*", "u_sync.u_core_status.held*", "u_sync.u_sensor_status.held*"]
reason = "configuration sets and status snapshots are held still from request to acknowledge and captured only under the synchronized request"

[[crossing]]
scheme = "synchroniser"
from   = ["u_sync.u_core_tx.req*", "u_sync.u_core_rx.ack*", "u_sync.u_sensor_tx.req*", "u_sync.u_sensor_rx.ack*",
          "u_sync.u_core_status.u_tx.req*", "u_sync.u_core_status.u_rx.ack*",
          "u_sync.u_sensor_status.u_tx.req*", "u_sync.u_sensor_status.u_rx.ack*"]
reason = "four-phase handshake lines, each a level that stays until the other side answers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_sweep.core_ready*", "u_engine.pause_hold*", "u_sync.core_resetting*", "u_sync.pclk_resetting*",
          "u_sync.sens_ready*", "u_sensor.temp_alarm*"]
reason = "domain state flags, each a level that changes at most once in several cycles of the reading clock"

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
