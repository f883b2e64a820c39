# Settings shared by the gate-level scripts (scan shift and shift power); sourced, not run
PNR=${PNR:-laypnr}
SIM=${SIM:-poppy}
THREADS=${THREADS:-4}
PDK_ROOT=${PDK_ROOT:-/opt/pdk}
export PDK_ROOT FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
layout=${LAYOUT_DIR:-build/layout}
