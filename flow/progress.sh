# Sourced by flow/eco_top.sh, flow/closure_top.sh and flow/windows.sh, which set ECO_NAME
# and OUT_DIR.
# A long ECO stage that stops part way (at a session's end) goes on from its last whole
# step when make runs it again with the same inputs. After each step the stage's files
# (the database, SPEF, hold lists, markers and reports of ECO_NAME) are copied to
# ECO_NAME.progress with make's stage hash (STAGE_HASH) and the step's name.
progress="$OUT_DIR/${ECO_NAME}.progress"

progress_files() {
  find "$1" "$1/reports" -maxdepth 1 -type f \( -name "$ECO_NAME.*" -o -name "${ECO_NAME}_*" \)
}

save_progress() {
  if [ -z "${STAGE_HASH:-}" ]; then
    return 0
  fi
  rm -rf "$progress.new"
  mkdir -p "$progress.new/reports"
  progress_files "$OUT_DIR" | while read -r file; do
    cp -p "$file" "$progress.new/${file#"$OUT_DIR"/}"
  done
  echo "$STAGE_HASH $1" > "$progress.new/step"
  rm -rf "$progress"
  mv "$progress.new" "$progress"
}

# The saved step's name, if its copy was made under the current stage hash
saved_progress() {
  local saved_hash saved_step
  if [ -n "${STAGE_HASH:-}" ] && [ -f "$progress/step" ]; then
    read -r saved_hash saved_step < "$progress/step"
    if [ "$saved_hash" = "$STAGE_HASH" ]; then
      echo "$saved_step"
    fi
  fi
}

restore_progress() {
  progress_files "$OUT_DIR" | while read -r file; do
    rm -f "$file"
  done
  progress_files "$progress" | while read -r file; do
    cp -p "$file" "$OUT_DIR/${file#"$progress"/}"
  done
}
