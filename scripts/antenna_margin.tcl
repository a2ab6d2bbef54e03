# OpenROAD's antenna report on every net of a routed database (DB), into REPORT
read_db $::env(DB)
check_antennas -verbose -report_file $::env(REPORT)
