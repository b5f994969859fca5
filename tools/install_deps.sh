#!/usr/bin/env bash
# The FPGA tools (yosys, nextpnr-ecp5, ecppack, verilator, iverilog) come with
# the machine image under /usr/local/bin and are checked by the first CI stage.
set -euo pipefail
export DEBIAN_FRONTEND=noninteractive
apt-get update -qq
apt-get install -y -qq make g++ python3 python3-docutils git time > /dev/null
