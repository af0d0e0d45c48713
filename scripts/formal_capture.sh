#!/usr/bin/env bash
# Runs the DMA engine's capture proof (formal/dma_capture.sby) in OUT:
# the proof, the cover of both handshakes, the broken copy, whose AW
# ready stays high for a second cycle after a handshake, and the unreset
# copy, whose ready outputs are not closed by the reset register. Prints
# one line a task and exits non-zero unless prove and cover pass and each
# copy fails on an assertion.
set -uo pipefail
root="$(cd "$(dirname "$0")/.." && pwd)"
out="${1:?usage: formal_capture.sh OUT}"
rm -rf "$out"
mkdir -p "$out"
for f in rtl/vmu_pkg.sv rtl/vmu_dma.sv rtl/vmu_dma_fifo.sv rtl/vmu_stage_sram.sv \
         formal/fakeregfile_stub.sv formal/dma_capture.sv formal/dma_capture.sby; do
  cp "$root/$f" "$out/" || { echo "capture proof: FAIL (missing $f)"; exit 1; }
done

# the broken copy: the AW ready is raised again by the handshake itself
sed 's/aw_ready <= aw_ready_next;/aw_ready <= aw_ready_next || aw_fire;/' \
  "$out/vmu_dma.sv" > "$out/vmu_dma_broken.sv"
if cmp -s "$out/vmu_dma.sv" "$out/vmu_dma_broken.sv"; then
  echo "capture proof: FAIL (the broken copy could not be made)"
  exit 1
fi

# the unreset copy: the address ready is not gated by rst
sed 's/assign axi_awready = aw_ready \&\& !rst;/assign axi_awready = aw_ready;/' \
  "$out/vmu_dma.sv" > "$out/vmu_dma_unreset.sv"
if cmp -s "$out/vmu_dma.sv" "$out/vmu_dma_unreset.sv"; then
  echo "capture proof: FAIL (the unreset copy could not be made)"
  exit 1
fi

status=0
cd "$out"
for task in prove cover broken unreset; do
  start=$SECONDS
  timeout 1200 sby -f dma_capture.sby "$task" > "$task.log" 2>&1
  rc=$?
  verdict=$(grep -o 'DONE ([A-Z]*' "$task.log" | tail -n 1 | sed 's/DONE (//')
  seconds=$((SECONDS - start))
  case "$task" in
    prove|cover)
      if [ "$rc" -eq 0 ] && [ "$verdict" = "PASS" ]; then
        echo "capture proof: $task PASS ($seconds s)"
      else
        echo "capture proof: $task FAIL (${verdict:-no verdict}, rc $rc, $seconds s; see $out/$task.log)"
        status=1
      fi
      ;;
    broken)
      # It must fail, and on an AW capture assertion.
      if [ "$verdict" = "FAIL" ] && grep -q 'Assert failed in dma_capture_proof' "$task.log"; then
        step=$(grep -o 'Assert failed in dma_capture_proof: [^ ]*' "$task.log" | head -n 1)
        echo "capture proof: broken copy fails as it should ($step, $seconds s)"
      else
        echo "capture proof: broken copy FAIL (it was not caught: ${verdict:-no verdict}, rc $rc; see $out/$task.log)"
        status=1
      fi
      ;;
    unreset)
      if [ "$verdict" = "FAIL" ] && grep -q 'Assert failed in dma_capture_proof' "$task.log"; then
        step=$(grep -o 'Assert failed in dma_capture_proof: [^ ]*' "$task.log" | head -n 1)
        echo "capture proof: unreset copy fails as it should ($step, $seconds s)"
      else
        echo "capture proof: unreset copy FAIL (it was not caught: ${verdict:-no verdict}, rc $rc; see $out/$task.log)"
        status=1
      fi
      ;;
  esac
done
exit $status
