-- ============================================================================
-- rohc_pipeline.m : context pipeline of one direction, cycle by cycle
-- ============================================================================

-- DIRECTION 0 is the compressor (C0 to C12), 1 the decompressor (D0 to D9).
-- PLANTED 0 is the design. run_models.sh sets both constants in a copy, and
-- every planted value must make the verifier fail:
--   1  writes one stage earlier (C5 and C11, D8), so a read meets a write
--   2  headers enter stage 1 in either slot phase
--   3  feedback applied in C2, before forwarding (the plan's first version)
--   4  a pending-feedback clear wins over a word merged in the same cycle
--   5  the compressor's divisor taken from the stored stride, not from C4
--   6  read data kept only on an advance
--   7  invalidation leaves the headers in flight unmarked
--   8  decompressor decodes in D4 without the update from D6
--   9  decompressor lets scaled TS bits into D4 while a seed is awaited
--  10  decompressor writes a division owner before its result is in
--  11  compressor window row written in C10, before the quotient
--  12  a stale compressor header forwards to no one
--  13  a quotient meeting its owner held in D5 is merged before its update
--  14  decompressor lets a UO-0 into D4 while its previous reference awaits
--      an older seed than the row's own

const
  DIRECTION : 0;
  PLANTED   : 0;

  CONTEXTS  : 2;
  HEADERS   : 3;          -- headers offered in one run
  FEEDBACKS : 2;          -- feedback words delivered in one run
  STALLS    : 2;          -- cycles of output backpressure in one run
  LATENCY   : 12;         -- first output cycle after acceptance, at most
  DIVIDER   : 6;          -- cycles from a decompressor grant to its quotient
  LAST      : 12;         -- last stage index of the longer pipeline

type
  context_t : 0..CONTEXTS-1;
  stage_t   : 0..LAST;
  number_t  : 0..HEADERS;         -- header number within its context, 0 = none
  fb_t      : 0..3;               -- bit 0 ACK, bit 1 NACK
  stride_t  : 0..HEADERS;
  kind_t    : enum { PLAIN, RESEED, STRIDE, FULL, UNSCALED, SCALED };

  row_t : record
    wver   : number_t;    -- last header whose window or dynamic part is in
    sver   : number_t;    -- last header whose state part is in
    fb     : fb_t;        -- feedback applied
    stride : stride_t;
    seedok : boolean;     -- seed (quotient) present for the row's TS
    seedstr: stride_t;    -- stride the seed was divided by
    owner  : number_t;    -- header whose division the row awaits, 0 = none
    elder  : number_t;    -- older division the previous reference awaits
    valid  : boolean;
  end;

  header_t : record
    busy     : boolean;
    ctx      : context_t;
    num      : number_t;
    kind     : kind_t;
    row      : row_t;
    rowset   : boolean;   -- row captured from the macro
    stale    : boolean;   -- compressor: read before an invalidation
    fresh    : boolean;   -- compressor: found the context invalid, resets it
    taken    : fb_t;      -- feedback read from the pending table in C4
    divisor  : stride_t;
    readstr  : stride_t;  -- stride as read from the macro
    request  : boolean;   -- waits for a divider grant
    divleft  : 0..7;      -- cycles until the quotient
    dividing : boolean;
    result   : boolean;   -- quotient in, not yet merged
    delay    : 0..LATENCY-6;  -- cycles waited for a phase or a seed, kept up to a miss
  end;

var
  pipe      : array [stage_t] of header_t;
  base      : array [context_t] of row_t;   -- static and base macros
  window    : array [context_t] of row_t;   -- window macros (compressor)
  readbase  : row_t;
  readvalid : boolean;
  phase     : 0..1;
  accepted  : boolean;
  offered   : 0..HEADERS;
  lastnum   : array [context_t] of number_t;
  pending   : array [context_t] of fb_t;
  delivered : array [context_t] of fb_t;
  fbcount   : 0..FEEDBACKS;
  invalid   : array [context_t] of boolean;
  invcount  : 0..1;
  stalls    : 0..STALLS;

-- Stage roles

function read_stage() : stage_t;
begin
  if DIRECTION = 0 then return 1; endif;
  return 2;
end;

function base_write() : stage_t;
begin
  if DIRECTION = 0 then
    if PLANTED = 1 then return 5; endif;
    return 6;
  endif;
  if PLANTED = 1 then return 8; endif;
  return 9;
end;

function window_write() : stage_t;
begin
  if DIRECTION = 1 then return base_write(); endif;
  if PLANTED = 1 then return 11; endif;
  if PLANTED = 11 then return 10; endif;
  return 12;
end;

function last_stage() : stage_t;
begin
  if window_write() > base_write() then return window_write(); endif;
  return base_write();
end;

-- Helpers

function fb_union(a : fb_t; b : fb_t) : fb_t;
var r : fb_t;
begin
  r := 0;
  if a % 2 = 1 | b % 2 = 1 then r := r + 1; endif;
  if a >= 2 | b >= 2 then r := r + 2; endif;
  return r;
end;

procedure clear_stage(s : stage_t);
begin
  undefine pipe[s];
  pipe[s].busy := false;
end;

-- Youngest older header of the same context in flight, LAST + 1 if none. A
-- stale header still forwards to younger stale headers, which leave as if
-- the invalidation had come after them.
function older(s : stage_t) : 0..LAST+1;
begin
  for t : stage_t do
    if t > s & t <= last_stage() then
      if pipe[t].busy & pipe[t].ctx = pipe[s].ctx &
         (!pipe[t].stale | (pipe[s].stale & PLANTED != 12)) then
        return t;
      endif;
    endif;
  endfor;
  return LAST + 1;
end;

procedure take_state(s : stage_t; t : stage_t);
begin
  pipe[s].row.sver := pipe[t].row.sver;
  pipe[s].row.fb := pipe[t].row.fb;
  pipe[s].row.valid := pipe[t].row.valid;
end;

procedure take_dynamic(s : stage_t; t : stage_t);
begin
  pipe[s].row.wver := pipe[t].row.wver;
  pipe[s].row.stride := pipe[t].row.stride;
  pipe[s].row.seedok := pipe[t].row.seedok;
  pipe[s].row.seedstr := pipe[t].row.seedstr;
  pipe[s].row.owner := pipe[t].row.owner;
  pipe[s].row.elder := pipe[t].row.elder;
end;

-- Compressor forwarding (compressor specification, section 4.2): in C2 the
-- dynamic part and window from d1 in C4 or any older header up to C12, the
-- static and base rows from an older header in C6; in C4 the state from d1
-- in C6. The quotient reaches every waiting row when it lands.
procedure forward_compressor();
var o : 0..LAST+1;
begin
  if pipe[2].busy & pipe[2].rowset then
    o := older(2);
    if o <= LAST & o >= 4 then
      take_dynamic(2, o);
    endif;
    for t : stage_t do
      if t = 6 & pipe[t].busy & pipe[t].ctx = pipe[2].ctx &
       (!pipe[t].stale | pipe[2].stale) then
        take_state(2, t);
      endif;
    endfor;
  endif;
  if pipe[4].busy then
    o := older(4);
    if o = 6 then
      take_state(4, o);
    endif;
  endif;
end;

-- Decompressor forwarding (decompressor specification, section 5): D3 takes
-- the youngest older row in D7 or D9, D4 takes the update of D6 whole.
procedure forward_decompressor();
var o : 0..LAST+1;
begin
  if pipe[3].busy & pipe[3].rowset then
    o := older(3);
    if o <= LAST & o >= 7 then
      pipe[3].row := pipe[o].row;
    endif;
  endif;
  if pipe[4].busy & PLANTED != 8 then
    o := older(4);
    if o = 6 then
      pipe[4].row := pipe[o].row;
    endif;
  endif;
end;

-- An invalidation clears the valid bit. The compressor marks every header
-- that has read the context stale (no write, forwarding only to younger
-- stale headers), the decompressor clears the valid flag of every row in
-- flight. The compressor header that has just entered C1 reads after the
-- invalidation, so it finds the context invalid and is not stale.
procedure invalidate(c : context_t);
begin
  base[c].valid := false;
  invalid[c] := true;
  delivered[c] := pending[c];
  if PLANTED = 7 then return; endif;
  if readvalid & pipe[read_stage()+1].busy & pipe[read_stage()+1].ctx = c then
    readbase.valid := false;
  endif;
  for t : stage_t do
    if pipe[t].busy & pipe[t].ctx = c then
      if DIRECTION = 0 & t > read_stage() then
        pipe[t].stale := true;
      else
        pipe[t].row.valid := false;
      endif;
    endif;
  endfor;
end;

-- decompressor: an older header of the context still awaits a quotient
function seed_awaited(s : stage_t) : boolean;
var o : 0..LAST+1;
begin
  o := older(s);
  if o > LAST then return false; endif;
  return pipe[o].request | pipe[o].dividing | pipe[o].result |
         (!pipe[o].row.seedok & pipe[o].row.owner != 0);
end;

-- the quotient of header owner of the context of stage s merges at the end
-- of this cycle
function quotient_next(s : stage_t; owner : number_t) : boolean;
begin
  for t : stage_t do
    if pipe[t].busy & pipe[t].ctx = pipe[s].ctx & pipe[t].num = owner then
      return (pipe[t].dividing & pipe[t].divleft <= 1 & t >= 4) | pipe[t].result;
    endif;
  endfor;
  return false;
end;

-- the awaited quotient merges at the end of this cycle
function seed_next(s : stage_t) : boolean;
var owner : number_t;
begin
  owner := pipe[older(s)].row.owner;
  if pipe[older(s)].request | pipe[older(s)].dividing | pipe[older(s)].result then
    owner := pipe[older(s)].num;
  endif;
  return quotient_next(s, owner);
end;

-- decompressor: the older header divides with unscaled TS bits while its
-- reference awaits a quotient, or has left a previous reference that awaits
-- an older quotient than the row's own. 0 when none.
function elder_awaited(s : stage_t) : number_t;
var o : 0..LAST+1;
begin
  o := older(s);
  if o > LAST then return 0; endif;
  if o <= 5 & pipe[o].kind = UNSCALED & !pipe[o].row.seedok & pipe[o].row.owner != 0 then
    return pipe[o].row.owner;
  endif;
  return pipe[o].row.elder;
end;

function hold_seed() : boolean;
var elder : number_t;
begin
  if DIRECTION = 0 then return false; endif;
  if pipe[3].busy & pipe[3].kind = SCALED & PLANTED != 9 then
    if seed_awaited(3) & !seed_next(3) then return true; endif;
  endif;
  -- A UO-0 that the previous reference may repair waits for that
  -- reference's older quotient
  if pipe[3].busy & pipe[3].kind = PLAIN & PLANTED != 14 then
    elder := elder_awaited(3);
    if elder != 0 & !quotient_next(3, elder) then return true; endif;
  endif;
  if pipe[9].busy & PLANTED != 10 then
    if pipe[9].request | pipe[9].dividing | pipe[9].result then return true; endif;
  endif;
  return false;
end;

-- One clock cycle. offer: 0 none, 1 + context. fbword: 0 none, else a word
-- for context fbctx. stall: the output holds the pipeline. inv: 0 none,
-- 1 + context invalidated.
procedure cycle(offer : 0..CONTEXTS; kind : kind_t; fbword : fb_t;
                fbctx : context_t; stall : boolean; inv : 0..CONTEXTS);
var
  hold     : boolean;
  advance  : boolean;
  reading  : boolean;
  wbase    : boolean;
  wwin     : boolean;
  cleared  : boolean;
  granted  : boolean;
  c        : context_t;
  o        : 0..LAST+1;
begin
  hold := stall | hold_seed();
  advance := !hold;
  if stall then stalls := stalls + 1; endif;
  if !stall & hold_seed() then
    for t : stage_t do
      if pipe[t].busy & pipe[t].delay < LATENCY - 6 then pipe[t].delay := pipe[t].delay + 1; endif;
    endfor;
  endif;

  -- macro accesses of this cycle
  reading := advance & pipe[read_stage()].busy;
  wbase := advance & pipe[base_write()].busy;
  wwin := advance & pipe[window_write()].busy;
  if wbase then wbase := !pipe[base_write()].stale; endif;
  if wwin then wwin := !pipe[window_write()].stale; endif;
  assert !(reading & (wbase | wwin)) "read and write meet on a single-port macro";

  -- divider: grants, digits and results run in cycles
  granted := false;
  for t := LAST to 0 by -1 do
    if pipe[t].busy & pipe[t].request & !granted then
      pipe[t].request := false;
      pipe[t].dividing := true;
      pipe[t].divleft := DIVIDER;
      granted := true;
    endif;
  endfor;
  -- the compressor's divider moves with the pipeline, the decompressor's
  -- runs beside it
  for t : stage_t do
    if pipe[t].busy & pipe[t].dividing & pipe[t].divleft > 0 & (advance | DIRECTION = 1) then
      pipe[t].divleft := pipe[t].divleft - 1;
    endif;
  endfor;

  -- read data reaches the next stage in the cycle after the read
  if readvalid then
    if advance | PLANTED != 6 then
      pipe[read_stage()+1].row := readbase;
      pipe[read_stage()+1].readstr := readbase.stride;
      pipe[read_stage()+1].rowset := true;
    endif;
    undefine readbase;
    readvalid := false;
  endif;

  if DIRECTION = 0 then
    forward_compressor();
  else
    forward_decompressor();
  endif;

  -- stage work
  if advance then

    if DIRECTION = 0 then
      if pipe[2].busy then
        assert pipe[2].rowset "row lost in C2";
        pipe[2].divisor := pipe[2].row.stride;
        if PLANTED = 5 then
          pipe[2].divisor := pipe[2].readstr;
        endif;
        if pipe[2].kind = STRIDE then
          pipe[2].divisor := pipe[2].num;
        endif;
      endif;
      if pipe[3].busy then
        if !pipe[3].stale & !pipe[3].row.valid then
          pipe[3].fresh := true;
        endif;
        if !pipe[3].fresh then
          assert pipe[3].row.wver + 1 = pipe[3].num "window without the older update";
        endif;
        pipe[3].row.wver := pipe[3].num;
        if pipe[3].kind = STRIDE then
          pipe[3].row.stride := pipe[3].divisor;
        endif;
        if pipe[3].kind = RESEED | pipe[3].kind = STRIDE then
          pipe[3].row.seedok := false;
          pipe[3].row.seedstr := pipe[3].divisor;
          pipe[3].row.owner := pipe[3].num;
          pipe[3].dividing := true;
          pipe[3].divleft := 7;
        endif;
      endif;
      if pipe[2].busy & PLANTED = 3 then
        pipe[2].row.fb := fb_union(pipe[2].row.fb, pending[pipe[2].ctx]);
        pending[pipe[2].ctx] := 0;
      endif;
      if pipe[4].busy & PLANTED != 3 then
        pipe[4].taken := pending[pipe[4].ctx];
      endif;
      if pipe[5].busy then
        if pipe[5].fresh then
          pipe[5].row.valid := true;
          pipe[5].row.fb := 0;
          invalid[pipe[5].ctx] := false;
          delivered[pipe[5].ctx] := fb_union(pending[pipe[5].ctx], pipe[5].taken);
        else
          assert pipe[5].row.sver + 1 = pipe[5].num "state without the older update";
          if !pipe[5].stale then
            assert pipe[5].row.valid = !invalid[pipe[5].ctx] "valid bit wrong at the decision";
          endif;
        endif;
        pipe[5].row.sver := pipe[5].num;
        pipe[5].row.fb := fb_union(pipe[5].row.fb, pipe[5].taken);
      endif;
      if pipe[9].busy & pipe[9].kind != RESEED & pipe[9].kind != STRIDE then
        assert pipe[9].row.seedok "TS bits placed without the quotient";
      endif;
    endif;

    if DIRECTION = 1 then
      if pipe[2].busy & pipe[2].kind = FULL then
        pipe[2].request := true;
      endif;
      if pipe[3].busy then
        assert pipe[3].rowset "row lost in D3";
      endif;
      if pipe[4].busy then
        assert pipe[4].row.sver + 1 = pipe[4].num "decoded without the older update";
        assert pipe[4].row.valid = !invalid[pipe[4].ctx] "valid bit wrong at the decision";
        if pipe[4].kind = SCALED then
          assert pipe[4].row.seedok "scaled TS decoded without its seed";
        endif;
        if pipe[4].kind = PLAIN then
          assert pipe[4].row.elder = 0 "UO-0 decoded while its previous reference awaits an older seed";
        endif;
        if pipe[4].kind = UNSCALED |
           (pipe[4].kind = PLAIN & !pipe[4].row.seedok & pipe[4].row.owner = 0) then
          pipe[4].request := true;
        endif;
      endif;
      if pipe[5].busy then
        pipe[5].row.sver := pipe[5].num;
        pipe[5].row.wver := pipe[5].num;
        if pipe[5].kind = UNSCALED & !pipe[5].row.seedok & pipe[5].row.owner != 0 then
          pipe[5].row.elder := pipe[5].row.owner;
        else
          pipe[5].row.elder := 0;
        endif;
        if pipe[5].request | pipe[5].dividing | pipe[5].result | pipe[5].kind = FULL then
          pipe[5].row.seedok := false;
          pipe[5].row.owner := pipe[5].num;
        endif;
      endif;
      if pipe[6].busy then
        assert 7 + pipe[6].delay <= LATENCY "first output later than the latency limit";
      endif;
    endif;

  endif;

  -- writes, with the result of this cycle's stage work
  if wbase then
    c := pipe[base_write()].ctx;
    base[c] := pipe[base_write()].row;
  endif;
  if wwin then
    c := pipe[window_write()].ctx;
    if DIRECTION = 0 then
      assert !pipe[window_write()].dividing "window row written before its quotient";
    endif;
    window[c] := pipe[window_write()].row;
  endif;

  -- Quotients: the compressor's lands in C11, the decompressor's merges into
  -- every row waiting for it once its owner is in D5 to D9. A result that
  -- meets its owner held in D5 waits for the owner's own update.
  for t : stage_t do
    if pipe[t].busy & pipe[t].dividing & pipe[t].divleft = 0 then
      pipe[t].dividing := false;
      pipe[t].result := true;
    endif;
  endfor;
  for t : stage_t do
    if pipe[t].busy & pipe[t].result &
       (DIRECTION = 0 | t >= 6 | (t = 5 & advance & PLANTED != 13)) then
      pipe[t].result := false;
      for u : stage_t do
        if pipe[u].busy & pipe[u].rowset & pipe[u].ctx = pipe[t].ctx & pipe[u].row.owner = pipe[t].num then
          pipe[u].row.seedok := true;
          pipe[u].row.owner := 0;
        endif;
        if pipe[u].busy & pipe[u].rowset & pipe[u].ctx = pipe[t].ctx & pipe[u].row.elder = pipe[t].num then
          pipe[u].row.elder := 0;
        endif;
      endfor;
    endif;
  endfor;

  -- pending-feedback table: a word merged in the cycle of the clear stays
  cleared := advance & DIRECTION = 0 & PLANTED != 3 & pipe[4].busy;
  for k : context_t do
    if fbword != 0 & fbctx = k then
      if cleared & pipe[4].ctx = k & PLANTED = 4 then
        pending[k] := 0;
      elsif cleared & pipe[4].ctx = k then
        pending[k] := fbword;
      else
        pending[k] := fb_union(pending[k], fbword);
      endif;
    elsif cleared & pipe[4].ctx = k then
      pending[k] := 0;
    endif;
  endfor;
  if fbword != 0 then
    delivered[fbctx] := fb_union(delivered[fbctx], fbword);
    fbcount := fbcount + 1;
  endif;

  -- read issued at the edge ending this cycle
  if reading then
    c := pipe[read_stage()].ctx;
    readbase := base[c];
    if DIRECTION = 0 then
      readbase.wver := window[c].wver;
      readbase.stride := window[c].stride;
      readbase.seedok := window[c].seedok;
      readbase.seedstr := window[c].seedstr;
      readbase.owner := window[c].owner;
    endif;
    readvalid := true;
  endif;

  -- shift
  if advance then
    if pipe[last_stage()].busy then
      clear_stage(last_stage());
    endif;
    for i := LAST to 2 by -1 do
      if i <= last_stage() & pipe[i-1].busy & !pipe[i].busy then
        pipe[i] := pipe[i-1];
        clear_stage(i-1);
      endif;
    endfor;
    if pipe[0].busy & (phase = 1 | PLANTED = 2) & !pipe[1].busy then
      pipe[1] := pipe[0];
      clear_stage(0);
    elsif pipe[0].busy & DIRECTION = 1 & pipe[0].delay < LATENCY - 6 then
      pipe[0].delay := pipe[0].delay + 1;
    endif;
    phase := 1 - phase;
  endif;

  if inv != 0 then
    invalidate(inv - 1);
  endif;

  -- ingress: ready unless the last cycle accepted or the register stays full
  accepted := false;
  if offer != 0 & !pipe[0].busy then
    c := offer - 1;
    clear_stage(0);
    pipe[0].busy := true;
    pipe[0].ctx := c;
    lastnum[c] := lastnum[c] + 1;
    pipe[0].num := lastnum[c];
    pipe[0].kind := kind;
    pipe[0].rowset := false;
    pipe[0].stale := false;
    pipe[0].fresh := false;
    pipe[0].taken := 0;
    pipe[0].divisor := 0;
    pipe[0].readstr := 0;
    pipe[0].request := false;
    pipe[0].divleft := 0;
    pipe[0].dividing := false;
    pipe[0].result := false;
    pipe[0].delay := 0;
    offered := offered + 1;
    accepted := true;
  endif;
end;

function ready() : boolean;
begin
  return !accepted & !pipe[0].busy & offered < HEADERS;
end;

function empty() : boolean;
begin
  for t : stage_t do
    if pipe[t].busy then return false; endif;
  endfor;
  return true;
end;

-- feedback still accounted for: pending, taken by a header, in a row in
-- flight or on its way from the macro, or written
function accounted(c : context_t) : fb_t;
var r : fb_t;
begin
  r := fb_union(pending[c], base[c].fb);
  for t : stage_t do
    if pipe[t].busy & pipe[t].ctx = c then
      r := fb_union(r, pipe[t].taken);
      if pipe[t].rowset then r := fb_union(r, pipe[t].row.fb); endif;
    endif;
  endfor;
  if readvalid then r := fb_union(r, readbase.fb); endif;
  return r;
end;

-- Rules

ruleset offer : 0..CONTEXTS; kind : kind_t; fbword : fb_t; fbctx : context_t;
        stall : boolean; inv : 0..CONTEXTS do
  rule "cycle"
    (offer = 0 | ready())
    & (offer != 0 | kind = PLAIN)
    & (DIRECTION = 0 | (kind != RESEED & kind != STRIDE))
    & (DIRECTION = 1 | (kind = PLAIN | kind = RESEED | kind = STRIDE))
    & (DIRECTION = 0 | fbword = 0)
    & (fbword = 0 | fbcount < FEEDBACKS)
    & (fbword != 0 | fbctx = 0)
    & (inv = 0 | invcount = 0)
    & !(stall & empty()) & (!stall | stalls < STALLS)
  ==>
    if inv != 0 then invcount := 1; endif;
    cycle(offer, kind, fbword, fbctx, stall, inv);
  endrule;
endruleset;

startstate "reset"
  for t : stage_t do
    clear_stage(t);
  endfor;
  for c : context_t do
    base[c].wver := 0;
    base[c].sver := 0;
    base[c].fb := 0;
    base[c].stride := 0;
    base[c].seedok := true;
    base[c].seedstr := 0;
    base[c].owner := 0;
    base[c].elder := 0;
    base[c].valid := true;
    window[c] := base[c];
    lastnum[c] := 0;
    pending[c] := 0;
    delivered[c] := 0;
    invalid[c] := false;
  endfor;
  undefine readbase;
  readvalid := false;
  phase := 0;
  accepted := false;
  offered := 0;
  fbcount := 0;
  invcount := 0;
  stalls := 0;
endstartstate;

-- Properties

invariant "no feedback lost"
  forall c : context_t do
    invalid[c] | fb_union(accounted(c), delivered[c]) = accounted(c)
  endforall;

invariant "quotient stored with the stride it was divided by"
  forall c : context_t do
    (DIRECTION = 1 | !window[c].seedok | window[c].seedstr = window[c].stride)
  endforall;

invariant "stored row awaits no division once the pipeline is empty"
  !empty() | forall c : context_t do
    (DIRECTION = 0 | base[c].owner = 0) & (DIRECTION = 1 | window[c].owner = 0)
  endforall;

invariant "valid bit follows invalidation"
  !empty() | forall c : context_t do base[c].valid = !invalid[c] endforall;

invariant "macros hold the last header of each valid context when idle"
  !empty() | forall c : context_t do
    invalid[c] | (base[c].sver = lastnum[c] &
                  (DIRECTION = 1 | window[c].wver = lastnum[c]))
  endforall;
