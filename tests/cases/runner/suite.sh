#!/usr/bin/env bash
# Planted suite for the runner cases
set -u
mode=$1

range_miss="[796313 ns] FAIL fallback, range: calling again within ten frames of a good clock"
second_miss="[1160698 ns] FAIL fallback, second miss: calling again within ten frames of a good clock"

# Print the checks that pass in every mode
echo "== run +fallback_only"
echo "[221711 ns] PASS training: receiver trained and aligned"
echo "[574340 ns] PASS fallback, range: no frame committed before the new training"

case "$mode" in
    named_only)
        echo "$range_miss"
        echo "$second_miss"
        echo "24 passed, 2 failed"
        exit 1
        ;;
    build)
        echo "%Error: tb/sensor/tb_sensor.sv:40:1: syntax error, unexpected endmodule"
        echo "0 passed, 1 failed"
        exit 1
        ;;
    timeout)
        sleep 60
        echo "$range_miss"
        echo "$second_miss"
        echo "24 passed, 2 failed"
        exit 1
        ;;
    other_check)
        echo "$range_miss"
        echo "[938860 ns] FAIL fallback, second miss: no frame committed before the new training"
        echo "$second_miss"
        echo "23 passed, 3 failed"
        exit 1
        ;;
    no_closing)
        echo "$range_miss"
        echo "$second_miss"
        exit 1
        ;;
    crash)
        echo "$range_miss"
        echo "$second_miss"
        echo "24 passed, 2 failed"
        kill -SEGV $$
        ;;
    one_met)
        echo "$range_miss"
        echo "[1160698 ns] PASS fallback, second miss: calling again within ten frames of a good clock"
        echo "25 passed, 1 failed"
        exit 1
        ;;
    all_met)
        echo "26 passed, 0 failed"
        exit 0
        ;;
    *)
        echo "unknown mode $mode"
        exit 2
        ;;
esac
