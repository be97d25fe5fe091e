# VIA RESISTANCE
# The technology LEF gives the cuts no resistance, so extraction would leave it out and read the
# slew of long nets low. These are the platform's own via values from its RC settings, in ohm a cut.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
