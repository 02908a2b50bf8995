#!/bin/bash
# The team's tools, the open tools and the kit that the build calls
missing=0
for command in gatesyn laypnr eqcheck poppy signoff openroad yosys verilator python3 sha256sum make; do
  if ! command -v "$command" > /dev/null; then
    echo "missing command: $command"
    missing=1
  fi
done
for folder in "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell" "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram" "$FLOW_HOME/platforms/ihp-sg13g2" /opt/signoff; do
  if [ ! -d "$folder" ]; then
    echo "missing folder: $folder"
    missing=1
  fi
done
if ! python3 -c "import numpy" 2> /dev/null; then
  echo "missing Python module: numpy"
  missing=1
fi
exit $missing
