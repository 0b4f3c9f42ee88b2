# ROUTER DRC OF THE FINAL ROUTED DATABASE
# The routed repair and the trunk ECO both route again after the detailed
# router's last report, so the database that the level keeps is checked once
# more by the router's own rules.
read_db $::env(DATABASE)
drt::check_drc -output_file $::env(ROUTE_DRC)
