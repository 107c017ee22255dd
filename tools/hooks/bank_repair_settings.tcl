# BANK REPAIR SETTINGS
# The bank's cells must fit its frozen outline, and laypnr's setup repair after the tree sized
# up cells on paths that met. -spend_slack gives the slack beyond the repair's target back for
# area: 97 um2 less at the tree stage, with the setup margin kept.
# With it, one repair joined logic straight to the cfg_invalidate port and left the port
# without its buffer, which sign-off's electrical check fails. -keep_port_buffers keeps the
# buffer that placement puts behind each input alone on the port's net.
set_opt_config -spend_slack 1 -keep_port_buffers 1
