-- ===========================================================================
-- pipeline.m : write staging and bank bypass of dcmp, per cycle
-- ===========================================================================

-- Two streams and two banks, with a window of four lines per stream (two
-- words in each bank) where the design has 128. A line is represented by
-- its number modulo 8, which is the version that its one write leaves in
-- the bank word. Both streams start with lines -4 to -1 written. Stream 0
-- runs every kind of step. Stream 1 only completes lines without a bank
-- read, so it loads the write buffers and the egress and pauses stream 0.
-- Left out: copies of stream 1, the source pair of lines k-3 and k-2,
-- dictionary lines and their DICT writes, offsets below 16 (they read no
-- bank), literal bytes, partial beats at a packet end, and an egress FIFO
-- deeper than two beats.

-- ===========================================================================
-- Sizes
-- ===========================================================================

const
  STREAMS      : 2;
  BANKS        : 2;
  WINDOW       : 4;
  VERSIONS     : 8;
  BUFFER_DEPTH : 2;
  EGRESS_DEPTH : 2;
  STALL_LIMIT  : 8;

-- ===========================================================================
-- Types
-- ===========================================================================

type
  stream_t  : 0..STREAMS-1;
  bank_t    : 0..BANKS-1;
  version_t : 0..VERSIONS-1;
  word_t    : 0..STREAMS*WINDOW/BANKS-1;

  -- previous: offsets 16 to 31, line k-2 from a bank and k-1 from context
  -- near: lines k-3 and k-2, far: lines k-4 and k-3 (offset up to 2,048)
  source_t : enum { SOURCE_NONE, SOURCE_PREVIOUS, SOURCE_NEAR, SOURCE_FAR };

  step_t : record
    valid     : boolean;
    stream    : stream_t;
    line      : version_t;
    source    : source_t;
    completes : boolean;
  end;

  line_entry_t : record
    word    : word_t;
    version : version_t;
  end;

  port_t : record
    valid   : boolean;
    write   : boolean;
    word    : word_t;
    version : version_t;
  end;

  buffer_t : record
    entry    : array [0..BUFFER_DEPTH-1] of line_entry_t;
    count    : 0..BUFFER_DEPTH;
    reserved : 0..BUFFER_DEPTH;
  end;

-- ===========================================================================
-- State
-- ===========================================================================

var
  position : array [stream_t] of version_t;
  previous : array [stream_t] of version_t;

  stage3 : step_t;
  stage4 : step_t;
  stage5 : step_t;
  stage6 : step_t;
  stage7 : step_t;

  memory    : array [bank_t] of array [word_t] of version_t;
  port      : array [bank_t] of port_t;
  read_data : array [bank_t] of version_t;
  buffer    : array [bank_t] of buffer_t;

  egress_count   : 0..EGRESS_DEPTH;
  egress_credits : 0..EGRESS_DEPTH;

  stall : 0..STALL_LIMIT;

-- ===========================================================================
-- Address map
-- ===========================================================================

function line_back(line : version_t; distance : 0..WINDOW) : version_t;
begin
  return (line + VERSIONS - distance) % VERSIONS;
end;

function bank_of(line : version_t) : bank_t;
begin
  return line % BANKS;
end;

function word_of(stream : stream_t; line : version_t) : word_t;
begin
  return stream * (WINDOW / BANKS) + (line / BANKS) % (WINDOW / BANKS);
end;

function reads_bank(s : step_t; b : bank_t) : boolean;
begin
  switch s.source
  case SOURCE_NONE:
    return false;
  case SOURCE_PREVIOUS:
    return bank_of(line_back(s.line, 2)) = b;
  else
    return true;
  end;
end;

-- source line of a step in bank b
function source_line(s : step_t; b : bank_t) : version_t;
begin
  switch s.source
  case SOURCE_FAR:
    if bank_of(line_back(s.line, 4)) = b then
      return line_back(s.line, 4);
    else
      return line_back(s.line, 3);
    end;
  else
    if bank_of(line_back(s.line, 2)) = b then
      return line_back(s.line, 2);
    else
      return line_back(s.line, 3);
    end;
  end;
end;

procedure clear_step(var s : step_t);
begin
  undefine s;
  s.valid := false;
end;

-- ===========================================================================
-- Start
-- ===========================================================================

startstate "reset"
begin
  for s : stream_t do
    position[s] := 0;
    previous[s] := line_back(0, 1);
  end;

  clear_step(stage3);
  clear_step(stage4);
  clear_step(stage5);
  clear_step(stage6);
  clear_step(stage7);

  for b : bank_t do
    undefine memory[b];
    for s : stream_t do
      for back := 1 to WINDOW do
        if bank_of(line_back(0, back)) = b then
          memory[b][word_of(s, line_back(0, back))] := line_back(0, back);
        end;
      end;
    end;
    undefine port[b];
    port[b].valid := false;
    undefine read_data[b];
    undefine buffer[b].entry;
    buffer[b].count := 0;
    buffer[b].reserved := 0;
  end;

  egress_count := 0;
  egress_credits := EGRESS_DEPTH;
  stall := 0;
end;

-- ===========================================================================
-- One clock cycle
-- ===========================================================================

procedure cycle(ready : boolean; issue : boolean; stream : stream_t;
                source : source_t; completes : boolean);
var line     : version_t;
var word     : word_t;
var found    : boolean;
var value    : version_t;
var granted  : boolean;
var read_map : array [bank_t] of boolean;
var head     : line_entry_t;
begin

  -- stage 5: bank data or youngest bypass by physical address
  if stage5.valid then
    for b : bank_t do
      if reads_bank(stage5, b) then
        line := source_line(stage5, b);
        word := word_of(stage5.stream, line);
        found := false;

        if stage7.valid & stage7.completes
           & bank_of(stage7.line) = b
           & word_of(stage7.stream, stage7.line) = word then
          found := true;
          value := stage7.line;
        end;

        for i := BUFFER_DEPTH - 1 to 0 by -1 do
          if !found & i < buffer[b].count then
            if buffer[b].entry[i].word = word then
              found := true;
              value := buffer[b].entry[i].version;
            end;
          end;
        end;

        if !found & port[b].valid then
          if port[b].write & port[b].word = word then
            found := true;
            value := port[b].version;
          end;
        end;

        if !found then
          value := read_data[b];
        end;

        assert value = line "stale read";
      end;
    end;
  end;

  -- stage 6: context lines
  if stage6.valid then
    assert previous[stage6.stream] = line_back(stage6.line, 1) "context previous line stale";
    if stage6.completes then
      previous[stage6.stream] := stage6.line;
    end;
  end;

  -- egress handshake
  if ready & egress_count > 0 then
    egress_count := egress_count - 1;
    egress_credits := egress_credits + 1;
  end;

  -- stage 7: completed line into its write buffer, beat into egress
  if stage7.valid & stage7.completes then
    alias wb : buffer[bank_of(stage7.line)] do
      assert wb.reserved > 0 "write buffer line without credit";
      assert wb.count < BUFFER_DEPTH "write buffer overrun";
      wb.entry[wb.count].word := word_of(stage7.stream, stage7.line);
      wb.entry[wb.count].version := stage7.line;
      wb.count := wb.count + 1;
      wb.reserved := wb.reserved - 1;
    end;
    assert egress_count < EGRESS_DEPTH "egress overrun";
    egress_count := egress_count + 1;
  end;

  -- stage 4: macros take the bank input registers
  for b : bank_t do
    if port[b].valid & port[b].write then
      assert memory[b][port[b].word] = line_back(port[b].version, WINDOW) "bank word written out of order";
      memory[b][port[b].word] := port[b].version;
      undefine read_data[b];
    elsif port[b].valid then
      read_data[b] := memory[b][port[b].word];
    else
      undefine read_data[b];
    end;
  end;

  -- stage 3: copy reads first, a full buffer takes its bank
  granted := false;
  for b : bank_t do
    read_map[b] := false;
  end;
  if stage3.valid then
    granted := true;
    for b : bank_t do
      if reads_bank(stage3, b) & buffer[b].count = BUFFER_DEPTH then
        granted := false;
      end;
    end;
    if stage3.completes then
      alias wb : buffer[bank_of(stage3.line)] do
        if wb.count + wb.reserved = BUFFER_DEPTH then
          granted := false;
        end;
      end;
    end;
    if granted then
      for b : bank_t do
        read_map[b] := reads_bank(stage3, b);
      end;
      if stage3.completes then
        buffer[bank_of(stage3.line)].reserved := buffer[bank_of(stage3.line)].reserved + 1;
      end;
    end;
  end;

  for b : bank_t do
    undefine port[b];
    port[b].valid := false;
    if read_map[b] then
      port[b].valid := true;
      port[b].write := false;
      port[b].word := word_of(stage3.stream, source_line(stage3, b));
    elsif buffer[b].count > 0 then
      head := buffer[b].entry[0];
      port[b].valid := true;
      port[b].write := true;
      port[b].word := head.word;
      port[b].version := head.version;
      for i := 0 to BUFFER_DEPTH - 2 do
        if i + 1 < buffer[b].count then
          buffer[b].entry[i] := buffer[b].entry[i+1];
        else
          undefine buffer[b].entry[i];
        end;
      end;
      undefine buffer[b].entry[BUFFER_DEPTH-1];
      buffer[b].count := buffer[b].count - 1;
    end;
  end;

  -- a grant that waits longer than any drain can take is a deadlock
  if stage3.valid & !granted then
    assert stall < STALL_LIMIT - 1 "copy never granted";
    stall := stall + 1;
  else
    stall := 0;
  end;

  -- advance stages 4 to 7, which never freeze
  stage7 := stage6;
  stage6 := stage5;
  stage5 := stage4;
  if granted then
    stage4 := stage3;
    clear_step(stage3);
  else
    clear_step(stage4);
  end;

  -- stage 2: issue takes an egress credit for a completed line
  if issue & !stage3.valid & (!completes | egress_credits > 0) then
    stage3.valid := true;
    stage3.stream := stream;
    stage3.line := position[stream];
    stage3.source := source;
    stage3.completes := completes;
    if completes then
      egress_credits := egress_credits - 1;
      position[stream] := (position[stream] + 1) % VERSIONS;
    end;
  end;
end;

-- ===========================================================================
-- Rules
-- ===========================================================================

ruleset ready : boolean do
  rule "idle cycle"
    true
  ==>
  begin
    cycle(ready, false, 0, SOURCE_NONE, false);
  end;

  ruleset source : source_t; completes : boolean do
    rule "issue cycle of stream 0"
      source != SOURCE_NEAR & (!completes | egress_credits > 0)
    ==>
    begin
      cycle(ready, true, 0, source, completes);
    end;
  end;

  rule "issue cycle of stream 1"
    egress_credits > 0
  ==>
  begin
    cycle(ready, true, 1, SOURCE_NONE, true);
  end;
end;

-- ===========================================================================
-- Properties
-- ===========================================================================

invariant "write buffer credits"
  forall b : bank_t do buffer[b].count + buffer[b].reserved <= BUFFER_DEPTH end;

invariant "egress credits"
  egress_count + egress_credits <= EGRESS_DEPTH;
