#!/bin/bash
set -u

fail() {
  echo "$check FAIL: $*"
  exit 1
}

step=$1
check=$2
shift 2

case $step in

  # The simulation models the kit's R cells only. L and SL cells have the same
  # functions, so the netlist is read with every cell taken as its R twin.
  netlist)
    source=$1
    target=$2
    edit=${3:-}
    [ -f "$source" ] || fail "no netlist $source"
    mkdir -p "$(dirname "$target")"
    sed -E 's/(_ASAP7_75t_)(SL|L)\b/\1R/g' "$source" > "$target.tmp" || fail "cannot read $source"
    if [ -n "$edit" ]; then
      [ -f "$edit" ] || fail "no edit script $edit"
      sed -i -f "$edit" "$target.tmp" || fail "edit $edit did not apply"
      cmp -s "$target.tmp" <(sed -E 's/(_ASAP7_75t_)(SL|L)\b/\1R/g' "$source") && fail "edit $edit changed nothing"
      echo "$check: netlist $source edited by $edit"
    fi
    mv "$target.tmp" "$target"
    ;;

  # expected chain lengths from the placement reports as plusargs (+chainN=FLOPS).
  # Slice chain c is top chain 6 s + c.
  chains)
    level=$1
    slice_report=$2
    top_report=${3:-}
    args=""
    for report in "$slice_report" $top_report; do
      if [ ! -f "$report" ]; then
        echo "$check: no placement report $report, chain lengths not compared" >&2
        continue
      fi
      lines=$(grep -c '^chain' "$report")
      good=$(grep -cE '^chain [0-9]+ clock [A-Za-z_0-9]+ flops [0-9]+$' "$report")
      [ "$lines" -gt 0 ] && [ "$lines" -eq "$good" ] || fail "unreadable chain lines in $report"
      if [ "$report" = "$slice_report" ] && [ "$level" = top ]; then
        args+=$(awk '/^chain/ {for (s = 0; s < 4; s++) printf "+chain%d=%d ", 6 * s + $2, $6}' "$report")
      else
        args+=$(awk '/^chain/ {printf "+chain%d=%d ", $2, $6}' "$report")
      fi
    done
    echo "$args"
    ;;

  # a build, or a run that must end in its testbench's PASS line
  build|sim)
    seconds=$1
    log=$2
    shift 2
    mkdir -p "$(dirname "$log")"
    start=$(date +%s)
    timeout "$seconds" "$@" > "$log" 2>&1
    status=$?
    elapsed=$(( $(date +%s) - start ))
    if [ $status -eq 124 ]; then
      fail "$step stopped after $seconds s, log $log"
    elif [ $status -ne 0 ]; then
      grep -m 5 -E '%Error|error|ERROR' "$log" | sed "s|^|$check: |"
      fail "$step exited with status $status, log $log"
    fi
    if [ "$step" = build ]; then
      echo "$check: built in $elapsed s"
      exit 0
    fi
    verdict=$(grep -E '^(PASS|FAIL)( |$)' "$log" | tail -n 1)
    case $verdict in
      PASS*)
        echo "$check PASS: ${verdict#PASS } ($elapsed s)"
        ;;
      FAIL*)
        grep -vE '^(PASS|FAIL)( |$)|\$finish|^- ' "$log" | tail -n 40 | sed "s|^|$check: |"
        fail "${verdict#FAIL } ($elapsed s, log $log)"
        ;;
      *)
        fail "no verdict in $log"
        ;;
    esac
    ;;

  *)
    fail "unknown step $step"
    ;;

esac
