#!/bin/bash
# full sign-off of both levels, for 'make signoff'
# environment: BUILD, MAKE, SIGNOFF, SIGNOFF_JOBS, SIGNOFF_ARGS, SIGNOFF_OUT
set -u
mkdir -p "$SIGNOFF_OUT"
summary=""
status=0

note() {
  summary="$summary $1=$2"
  if [ "$2" != pass ]; then status=1; fi
}

# a sign-off run in the background: name; its log lies beside its folder,
# since a run empties its own folder
start_signoff() {
  echo "signoff: $1 started, log $SIGNOFF_OUT/$1.log"
  $SIGNOFF run "signoff/$1.toml" -j "$SIGNOFF_JOBS" $SIGNOFF_ARGS --out "$SIGNOFF_OUT/$1" \
    > "$SIGNOFF_OUT/$1.log" 2>&1 &
}

# waits for a background run: name, process id
# an OPEN verdict exits 0 but is not signed off
finish_signoff() {
  wait "$2"
  tail -n 5 "$SIGNOFF_OUT/$1.log"
  case "$(grep -o '^SIGNOFF [A-Z]*' "$SIGNOFF_OUT/$1.log" | tail -n 1)" in
    "SIGNOFF PASS") note "$1" pass ;;
    "SIGNOFF OPEN") note "$1" open ;;
    *) note "$1" FAIL ;;
  esac
}

step() {
  name=$1
  shift
  echo "signoff: $name"
  if "$@"; then note "$name" pass; else note "$name" FAIL; fi
}

# the bank's run goes on beside the top's flow, which does not read it, and
# the top's beside its views and the own checks
bank_pid=""
echo "signoff: build gfd_bank"
if $MAKE bank-final bank-gds; then
  start_signoff gfd_bank
  bank_pid=$!
else
  note build_gfd_bank FAIL
fi

top_pid=""
echo "signoff: build gfd_top"
if $MAKE top-gds top-power-check bank-views; then
  start_signoff gfd_top
  top_pid=$!
else
  note build_gfd_top FAIL
fi

step views $MAKE views

step scan $MAKE scan-check-bank scan-check-top SCAN_BANK_ODB="$BUILD/gfd_bank/6_final.odb" \
  SCAN_TOP_ODB="$BUILD/gfd_top/6_final.odb"
step reset-apb $MAKE bench-reset-apb
step reset-apb-alone $MAKE bench-reset-apb-alone
step fourstate $MAKE fourstate
step flat $MAKE flat-timing
step clock-tree $MAKE clock-tree
step targets $MAKE targets

if [ -n "$bank_pid" ]; then finish_signoff gfd_bank "$bank_pid"; fi
if [ -n "$top_pid" ]; then finish_signoff gfd_top "$top_pid"; fi
echo "signoff:$summary"
exit $status
