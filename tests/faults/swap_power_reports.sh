#!/bin/sh
set -e
cd $1
mv workload.power.log swapped.power.log
mv idle.power.log workload.power.log
mv swapped.power.log idle.power.log
