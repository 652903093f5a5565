#!/bin/sh
# Stand-in for the top-level testbench: +result=pass, fail, crash or silent
for argument in "$@"; do
  case "$argument" in
    +result=pass)   echo "SCENARIO stand-in: PASS"; echo "5 passed, 0 failed"; exit 0 ;;
    +result=fail)   echo "  FAIL check"; echo "4 passed, 1 failed"; exit 1 ;;
    +result=crash)  echo "%Error: stand-in crash"; exit 134 ;;
    +result=silent) exit 0 ;;
  esac
done
echo "no +result given"
exit 2
