#!/bin/bash
# Verdict on the six flat timing reports in one folder: every session must have its
# summary line, and setup and hold must be met in each
set -uo pipefail

out=${1:?usage: flat_judge.sh REPORT_FOLDER}
number='-?[0-9]+[.][0-9]+'
status=0

for mode in func shift bist; do
  for corner in slow fast; do
    report=$out/${mode}_$corner.rpt
    line=$(head -n 1 "$report" 2>/dev/null)
    pattern="^flat $mode $corner setup_wns=($number) setup_tns=$number setup_violations=([0-9]+) hold_wns=($number) hold_tns=$number hold_violations=([0-9]+) [(]ns[)]"
    if [[ ! $line =~ $pattern ]]; then
      echo "flat-timing FAIL: no summary line in $report"
      status=1
      continue
    fi
    echo "$line"

    setup_wns=${BASH_REMATCH[1]}
    setup_violations=${BASH_REMATCH[2]}
    hold_wns=${BASH_REMATCH[3]}
    hold_violations=${BASH_REMATCH[4]}
    if awk -v slack="$setup_wns" 'BEGIN { exit !(slack < 0) }' || (( setup_violations > 0 )); then
      echo "flat-timing FAIL: $mode $corner setup WNS $setup_wns ns on $setup_violations endpoints"
      status=1
    fi
    if awk -v slack="$hold_wns" 'BEGIN { exit !(slack < 0) }' || (( hold_violations > 0 )); then
      echo "flat-timing FAIL: $mode $corner hold WNS $hold_wns ns on $hold_violations endpoints"
      status=1
    fi
  done
done

if (( status == 0 )); then
  echo "flat-timing PASS: setup and hold met in every mode at both corners"
fi
exit $status
