# chebec_cbf via resistance for extraction

# Give each cut layer the kit's via resistance in ohms
# The technology LEF has none, so extraction counted every via as a short
# and read the routed clock tree and port paths faster than sign-off, which
# sets these values before it extracts.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
