-- one router, one rule per clock edge
-- input ports 0 (mesh port X) and 1 (local port L), output ports 0 (Y) and 1 (Z)
-- packets 1 and 2 enter on X, packet 3 on L, every packet is a head and a tail
-- input VC v = 2*port + set, so one VC per epoch set

const
  VA_MASKS_DEAD: 1;
  COUNT_UNSENT_HEAD: 1;
  KEEP_NEEDS_SAME_SET: 1;

  DEPTH: 2;
  LINKDEPTH: 1;
  NPACKET: 3;
  MAXFAULT: 2;

  HEAD: 0;
  TAIL: 1;
  ABORT: 2;

  IDLE: 0;
  ALLOC: 1;
  DISCARD: 2;

  WAITING: 0;
  INSIDE: 1;
  FORWARDED: 2;
  DISCARDED: 3;
  ABORTED: 4;
  NEVER: 5;

  UNWRITTEN: 0;
  UNREACHABLE: 1;
  DOWN_Y: 2;
  DOWN_Z: 3;
  DOWN_YZ: 4;
  UP_Y_DOWN_Z: 5;

  DECODE_WAIT: 0;
  DECODE_REQUEST: 1;
  DECODE_DISCARD: 2;
  DECODE_LOOKUP: 3;

  FW_IDLE: 0;
  FW_WRITING: 1;
  FW_WRITTEN: 2;
  FW_DRAINING: 3;

type
  PortId: 0..1;
  MeshPort: 0..2;
  SetId: 0..1;
  VcId: 0..3;
  PacketId: 1..NPACKET;
  Kind: 0..2;
  Count: 0..DEPTH;
  LinkCount: 0..LINKDEPTH;
  Entry: 0..5;
  DestId: 0..1;

  Flit: record
    packet: PacketId;
    kind: Kind;
  end;

  Packet: record
    status: 0..5;
    dest: DestId;
    epoch: SetId;
    injectepoch: SetId;
    down: boolean;
    looked: 0..2;
    own: Entry;
    promoted: Entry;
    promotedepoch: SetId;
    affected: boolean;
  end;

  InputVc: record
    queue: array [0..DEPTH-1] of Flit;
    count: Count;
    mode: 0..2;
    out: PortId;
    outset: SetId;
    request: boolean;
    requestout: PortId;
    requestset: SetId;
    requestdown: boolean;
    open: boolean;
    openpacket: PacketId;
    abortpending: boolean;
  end;

  OutputVc: record
    busy: boolean;
    owner: VcId;
    packet: PacketId;
    headsent: boolean;
    credits: LinkCount;
    open: boolean;
    openpacket: PacketId;
  end;

  Stage: record
    valid: boolean;
    flit: Flit;
    set: SetId;
  end;

  Source: record
    next: 1..NPACKET+1;
    last: PacketId;
    sending: boolean;
    epoch: SetId;
    credits: array [SetId] of Count;
  end;

var
  packet: array [PacketId] of Packet;
  ivc: array [VcId] of InputVc;
  ovc: array [PortId] of array [SetId] of OutputVc;
  st: array [PortId] of Stage;
  ir: array [PortId] of Stage;
  creditin: array [PortId] of array [SetId] of boolean;
  source: array [PortId] of Source;
  lookups: array [0..NPACKET-1] of PacketId;
  lookupcount: 0..NPACKET;

  table: array [SetId] of array [DestId] of Entry;
  epoch: SetId;
  draining: boolean;

  -- ports 0 Y, 1 Z, 2 X
  portdead: array [MeshPort] of boolean;
  faults: 0..MAXFAULT;

  fw: 0..3;
  covered: array [MeshPort] of boolean;
  known: array [MeshPort] of boolean;
  settled: boolean;
  cfgvalid: boolean;
  cfgdest: DestId;
  cfgentry: Entry;
  written: array [DestId] of boolean;

function VcOf(p: PortId; s: SetId): VcId;
begin
  return 2 * p + s;
end;

function PortOfVc(v: VcId): PortId;
begin
  return v / 2;
end;

function SetOfVc(v: VcId): SetId;
begin
  return v % 2;
end;

function InDownMask(e: Entry; o: PortId): boolean;
begin
  switch e
  case DOWN_Y: return o = 0;
  case DOWN_Z: return o = 1;
  case DOWN_YZ: return true;
  case UP_Y_DOWN_Z: return o = 1;
  else return false;
  endswitch;
end;

function InUpMask(e: Entry; o: PortId): boolean;
begin
  switch e
  case UP_Y_DOWN_Z: return o = 0;
  else return false;
  endswitch;
end;

-- first live port of the down mask, then (up phase only) of the up mask
procedure Route(e: Entry; down: boolean; var found: boolean; var o: PortId; var takesdown: boolean; var sawdead: boolean);
begin
  found := false;
  takesdown := false;
  sawdead := false;
  for p: PortId do
    if InDownMask(e, p) & portdead[p] then sawdead := true; endif;
    if !down & InUpMask(e, p) & portdead[p] then sawdead := true; endif;
  endfor;
  for p: PortId do
    if !found & InDownMask(e, p) & !portdead[p] then
      found := true;
      o := p;
      takesdown := true;
    endif;
  endfor;
  if !down then
    for p: PortId do
      if !found & InUpMask(e, p) & !portdead[p] then
        found := true;
        o := p;
      endif;
    endfor;
  endif;
end;

-- route decode against the current port_dead, epoch and draining
procedure Decode(p: PacketId; var result: 0..3; var o: PortId; var s: SetId; var takesdown: boolean);
var found: boolean;
var sawdead: boolean;
begin
  result := DECODE_WAIT;
  takesdown := false;
  if packet[p].own = UNREACHABLE then
    result := DECODE_DISCARD;
    return;
  endif;
  Route(packet[p].own, packet[p].down, found, o, takesdown, sawdead);
  if sawdead then packet[p].affected := true; endif;
  if found then
    result := DECODE_REQUEST;
    s := packet[p].epoch;
    return;
  endif;
  if draining & packet[p].epoch != epoch then
    if packet[p].looked != 2 | packet[p].promotedepoch != epoch then
      result := DECODE_LOOKUP;
      return;
    endif;
    if packet[p].promoted = UNREACHABLE then
      result := DECODE_DISCARD;
      return;
    endif;
    Route(packet[p].promoted, false, found, o, takesdown, sawdead);
    if found then
      result := DECODE_REQUEST;
      s := epoch;
    else
      result := DECODE_DISCARD;
    endif;
    return;
  endif;
  if draining then
    result := DECODE_DISCARD;
  endif;
end;

function Queued(p: PacketId): boolean;
begin
  for k: 0..NPACKET-1 do
    if k < lookupcount then
      if lookups[k] = p then return true; endif;
    endif;
  endfor;
  return false;
end;

function LocalPacket(p: PacketId): boolean;
begin
  return p = NPACKET;
end;

procedure Unqueue(k: 0..NPACKET-1);
begin
  for j: 0..NPACKET-2 do
    if j >= k & j + 1 < lookupcount then lookups[j] := lookups[j + 1]; endif;
  endfor;
  lookupcount := lookupcount - 1;
  undefine lookups[lookupcount];
end;

procedure QueueLookup(p: PacketId);
begin
  if Queued(p) then return; endif;
  lookups[lookupcount] := p;
  lookupcount := lookupcount + 1;
end;

procedure Lookup(p: PacketId);
begin
  if table[packet[p].epoch][packet[p].dest] = UNWRITTEN then
    error "lookup in a table entry that was never written";
  endif;
  packet[p].own := table[packet[p].epoch][packet[p].dest];
  packet[p].looked := 1;
  if draining then
    packet[p].promoted := table[epoch][packet[p].dest];
    packet[p].promotedepoch := epoch;
    packet[p].looked := 2;
  endif;
end;

procedure Finish(p: PacketId; status: 0..5);
begin
  if packet[p].status != INSIDE then error "packet counted twice"; endif;
  undefine packet[p];
  packet[p].status := status;
  packet[p].affected := true;
end;

procedure Push(v: VcId; f: Flit);
begin
  if ivc[v].count = DEPTH then error "flit arrived without a credit"; endif;
  ivc[v].queue[ivc[v].count] := f;
  ivc[v].count := ivc[v].count + 1;
end;

-- the credit output is registered, so the source sees it in the next cycle
procedure Pop(v: VcId);
var p: PortId;
var s: SetId;
begin
  for k: 0..DEPTH-2 do
    if k + 1 < ivc[v].count then ivc[v].queue[k] := ivc[v].queue[k + 1]; endif;
  endfor;
  ivc[v].count := ivc[v].count - 1;
  undefine ivc[v].queue[ivc[v].count];
  p := PortOfVc(v);
  s := SetOfVc(v);
  if p = 0 & portdead[2] then return; endif;
  if source[p].credits[s] = DEPTH then error "credit returned above the depth"; endif;
  source[p].credits[s] := source[p].credits[s] + 1;
end;

procedure Release(o: PortId; s: SetId);
begin
  ovc[o][s].busy := false;
  undefine ovc[o][s].owner;
  undefine ovc[o][s].packet;
  ovc[o][s].headsent := false;
end;

procedure ClearRoute(v: VcId);
begin
  undefine ivc[v].out;
  undefine ivc[v].outset;
end;

procedure ClearRequest(v: VcId);
begin
  ivc[v].request := false;
  undefine ivc[v].requestout;
  undefine ivc[v].requestset;
  undefine ivc[v].requestdown;
end;

procedure Allocate(v: VcId; o: PortId; s: SetId; takesdown: boolean);
var p: PacketId;
begin
  p := ivc[v].queue[0].packet;
  ovc[o][s].busy := true;
  ovc[o][s].owner := v;
  ovc[o][s].packet := p;
  ovc[o][s].headsent := false;
  ivc[v].mode := ALLOC;
  ivc[v].out := o;
  ivc[v].outset := s;
  if s != packet[p].epoch then
    packet[p].affected := true;
    packet[p].epoch := s;
    packet[p].down := false;
  endif;
  if takesdown then packet[p].down := true; endif;
end;

-- link side of the output port
procedure Drive(o: PortId; s: SetId; f: Flit);
var p: PacketId;
begin
  p := f.packet;
  if s != packet[p].epoch then error "flit left on an output VC of another epoch"; endif;
  if f.kind = HEAD then
    if ovc[o][s].open then error "head left inside an open packet"; endif;
    ovc[o][s].open := true;
    ovc[o][s].openpacket := p;
    return;
  endif;
  if !ovc[o][s].open then error "tail left with no open packet"; endif;
  if ovc[o][s].openpacket != p then error "packets interleaved on one output VC"; endif;
  ovc[o][s].open := false;
  undefine ovc[o][s].openpacket;
  if f.kind = ABORT then
    Finish(p, ABORTED);
    return;
  endif;
  if p = 2 & packet[1].status = INSIDE & packet[1].dest = packet[2].dest then
    if packet[1].injectepoch = packet[2].injectepoch & !packet[1].affected & !packet[2].affected then
      error "packets of one flow left out of order";
    endif;
  endif;
  Finish(p, FORWARDED);
end;

rule "clock"
  true
==>
var nextst: array [PortId] of Stage;
var winner: array [PortId] of VcId;
var haswinner: array [PortId] of boolean;
var portbusy: array [PortId] of boolean;
var prior: array [VcId] of InputVc;
var freebefore: array [PortId] of array [SetId] of boolean;
var result: 0..3;
var o: PortId;
var s: SetId;
var takesdown: boolean;
var f: Flit;
var p: PacketId;
var v: VcId;
var served: boolean;
var localserved: boolean;
var keep: boolean;
var keepset: SetId;
begin
  prior := ivc;
  for x: PortId do
    for y: SetId do
      freebefore[x][y] := !ovc[x][y].busy;
    endfor;
  endfor;

  -- crossbar traversal
  for x: PortId do
    if st[x].valid then
      if portdead[x] then error "flit driven onto a dead port"; endif;
      if st[x].flit.kind = HEAD then ovc[x][st[x].set].headsent := true; endif;
      Drive(x, st[x].set, st[x].flit);
    endif;
    undefine nextst[x];
    nextst[x].valid := false;
  endfor;

  -- switch allocation, input VC then output port, lowest index first
  for x: PortId do
    haswinner[x] := false;
    portbusy[x] := false;
  endfor;
  for x: PortId do
    for w: VcId do
      if !haswinner[x] & !portbusy[PortOfVc(w)] & prior[w].mode = ALLOC & prior[w].count > 0 then
        if prior[w].out = x then
          if ovc[x][prior[w].outset].credits > 0 | creditin[x][prior[w].outset] then
            haswinner[x] := true;
            winner[x] := w;
            portbusy[PortOfVc(w)] := true;
          endif;
        endif;
      endif;
    endfor;
  endfor;

  for x: PortId do
    for y: SetId do
      if creditin[x][y] then
        if ovc[x][y].credits = LINKDEPTH then error "credit returned above the depth"; endif;
        ovc[x][y].credits := ovc[x][y].credits + 1;
      endif;
      creditin[x][y] := false;
    endfor;
  endfor;

  for x: PortId do
    if haswinner[x] then
      v := winner[x];
      s := ivc[v].outset;
      f := ivc[v].queue[0];
      ovc[x][s].credits := ovc[x][s].credits - 1;
      nextst[x].valid := true;
      nextst[x].flit := f;
      nextst[x].set := s;
      Pop(v);
      if f.kind != HEAD then
        keep := false;

        -- the next packet keeps the output VC unless another VC asked for it
        if ivc[v].count > 0 then
          if ivc[v].queue[0].kind = HEAD & packet[ivc[v].queue[0].packet].looked > 0 then
            keep := true;
            for w: VcId do
              if w != v & prior[w].request then
                if prior[w].requestout = x & prior[w].requestset = s then keep := false; endif;
              endif;
            endfor;
            if keep then
              Decode(ivc[v].queue[0].packet, result, o, keepset, takesdown);
              if result != DECODE_REQUEST | o != x then keep := false; endif;
              if KEEP_NEEDS_SAME_SET = 1 & result = DECODE_REQUEST then
                if keepset != s then keep := false; endif;
              endif;
            endif;
          endif;
        endif;

        if keep then
          p := ivc[v].queue[0].packet;
          if keepset != s then error "kept an output VC outside the packet's own set"; endif;
          ovc[x][s].packet := p;
          ovc[x][s].headsent := false;

          -- a kept packet can be a promoted one, so it takes the output VC's epoch here too
          if s != packet[p].epoch then
            packet[p].affected := true;
            packet[p].epoch := s;
            packet[p].down := false;
          endif;
          if takesdown then packet[p].down := true; endif;
        else
          Release(x, s);
          ivc[v].mode := IDLE;
          ClearRoute(v);
        endif;
      endif;
    endif;
  endfor;

  -- output VC allocation from the requests registered in the previous cycle
  for x: PortId do
    for y: SetId do
      served := false;
      for w: VcId do
        if !served & prior[w].request & prior[w].mode = IDLE & ivc[w].mode = IDLE & freebefore[x][y] then
          if prior[w].requestout = x & prior[w].requestset = y then
            if VA_MASKS_DEAD = 0 | !portdead[x] then
              served := true;
              Allocate(w, x, y, prior[w].requestdown);
            endif;
          endif;
        endif;
      endfor;
    endfor;
  endfor;

  -- route decode, repeated every cycle until the VC is allocated
  for w: VcId do
    ClearRequest(w);
    if ivc[w].mode = IDLE & ivc[w].count > 0 then
      if ivc[w].queue[0].kind != HEAD then error "tail at the front of an idle VC"; endif;
      p := ivc[w].queue[0].packet;
      if packet[p].looked > 0 then
        Decode(p, result, o, s, takesdown);
        if result = DECODE_REQUEST then
          ivc[w].request := true;
          ivc[w].requestout := o;
          ivc[w].requestset := s;
          ivc[w].requestdown := takesdown;
        elsif result = DECODE_DISCARD then
          Finish(p, DISCARDED);
          ivc[w].mode := DISCARD;
          Pop(w);
        elsif result = DECODE_LOOKUP then
          QueueLookup(p);
        endif;
      endif;
    elsif ivc[w].mode = DISCARD & ivc[w].count > 0 then
      if ivc[w].queue[0].kind = HEAD then error "head inside a discarded packet"; endif;
      Pop(w);
      ivc[w].mode := IDLE;
    endif;
  endfor;

  -- shared lookup, one a cycle: a table access, a local head, then the oldest head
  if cfgvalid then
    table[1 - epoch][cfgdest] := cfgentry;
    written[cfgdest] := true;
    cfgvalid := false;
    undefine cfgdest;
    undefine cfgentry;
    if written[0] & written[1] then fw := FW_WRITTEN; endif;
    served := true;
  else
    served := false;
  endif;
  for k: 0..NPACKET-1 do
    if !served & k < lookupcount then
      if LocalPacket(lookups[k]) then
        Lookup(lookups[k]);
        Unqueue(k);
        served := true;
      endif;
    endif;
  endfor;
  localserved := false;
  if !served & ir[1].valid then
    if ir[1].flit.kind = HEAD then
      Lookup(ir[1].flit.packet);
      served := true;
      localserved := true;
    endif;
  endif;
  if !served & lookupcount > 0 then
    Lookup(lookups[0]);
    Unqueue(0);
    served := true;
  endif;

  -- input registers into the head registers and queues
  for x: PortId do
    if ir[x].valid then
      f := ir[x].flit;
      v := VcOf(x, ir[x].set);
      if f.kind = HEAD & !(x = 1 & localserved) then
        if !served then
          Lookup(f.packet);
          served := true;
        else
          QueueLookup(f.packet);
        endif;
      endif;
      Push(v, f);
    endif;
    undefine ir[x];
    ir[x].valid := false;
  endfor;

  -- aborts for packets cut off by a dead input port
  for y: SetId do
    if ivc[VcOf(0, y)].abortpending & ivc[VcOf(0, y)].count < DEPTH then
      f.packet := ivc[VcOf(0, y)].openpacket;
      f.kind := ABORT;
      Push(VcOf(0, y), f);
      ivc[VcOf(0, y)].abortpending := false;
      ivc[VcOf(0, y)].open := false;
      undefine ivc[VcOf(0, y)].openpacket;
    endif;
  endfor;

  st := nextst;
end;

-- sources: the upstream router on X and the network interface on L

ruleset x: PortId; e: SetId; d: DestId do
  rule "source sends head"
    !ir[x].valid & !source[x].sending & source[x].next <= source[x].last &
    source[x].credits[e] > 0 & !(x = 0 & portdead[2]) &
    (x = 0 | e = epoch) &
    (e = epoch | fw = FW_WRITTEN | fw = FW_DRAINING) &
    (source[x].next != 1 | d = 0) &
    true
  ==>
  var p: PacketId;
  var down: boolean;
  begin
    p := source[x].next;
    down := x = 0;
    packet[p].status := INSIDE;
    packet[p].dest := d;
    packet[p].epoch := e;
    packet[p].injectepoch := e;
    packet[p].down := down;
    packet[p].looked := 0;
    ir[x].valid := true;
    ir[x].flit.packet := p;
    ir[x].flit.kind := HEAD;
    ir[x].set := e;
    source[x].credits[e] := source[x].credits[e] - 1;
    source[x].sending := true;
    source[x].epoch := e;
    if x = 0 then
      ivc[VcOf(0, e)].open := true;
      ivc[VcOf(0, e)].openpacket := p;
    endif;
  end;
end;

ruleset x: PortId do
  rule "source sends tail"
    !ir[x].valid & source[x].sending & source[x].credits[source[x].epoch] > 0 &
    !(x = 0 & portdead[2])
  ==>
  var e: SetId;
  begin
    e := source[x].epoch;
    ir[x].valid := true;
    ir[x].flit.packet := source[x].next;
    ir[x].flit.kind := TAIL;
    ir[x].set := e;
    source[x].credits[e] := source[x].credits[e] - 1;
    source[x].sending := false;
    undefine source[x].epoch;
    source[x].next := source[x].next + 1;
    if x = 0 then
      ivc[VcOf(0, e)].open := false;
      undefine ivc[VcOf(0, e)].openpacket;
    endif;
  end;
end;

-- the next router returns credits as its queue drains
ruleset x: PortId; y: SetId do
  rule "credit returns"
    !portdead[x] & !creditin[x][y] & ovc[x][y].credits < LINKDEPTH
  ==>
  begin
    creditin[x][y] := true;
  end;
end;

-- link faults

ruleset m: MeshPort do
  rule "port dies"
    !portdead[m] & faults < MAXFAULT
  ==>
  var v: VcId;
  var p: PacketId;
  begin
    portdead[m] := true;
    faults := faults + 1;

    if m = 2 then
      -- input side: drop what arrives and close open packets
      for y: SetId do
        if ivc[VcOf(0, y)].open then
          ivc[VcOf(0, y)].abortpending := true;
          packet[ivc[VcOf(0, y)].openpacket].affected := true;
        endif;
      endfor;
      if source[0].sending then
        source[0].sending := false;
        undefine source[0].epoch;
        source[0].next := source[0].next + 1;
      endif;
      for q: PacketId do
        if q < 3 & q >= source[0].next then packet[q].status := NEVER; endif;
      endfor;
      source[0].next := 3;
      return;
    endif;

    -- output side: return packets that have not crossed, drop the rest
    for y: SetId do
      creditin[m][y] := false;
      if ovc[m][y].busy then
        v := ovc[m][y].owner;
        p := ovc[m][y].packet;
        packet[p].affected := true;
        if ovc[m][y].headsent then
          ivc[v].mode := DISCARD;
        elsif st[m].valid & st[m].flit.packet = p & st[m].flit.kind = HEAD then
          if COUNT_UNSENT_HEAD = 0 then
            error "head granted in the cycle its port died: packet lost and never counted";
          endif;
          Finish(p, DISCARDED);
          ivc[v].mode := DISCARD;
        else
          ivc[v].mode := IDLE;
        endif;
        ClearRoute(v);
        Release(m, y);
      endif;
      ovc[m][y].credits := LINKDEPTH;
      if ovc[m][y].open then
        -- the next router closes it with an abort
        Finish(ovc[m][y].openpacket, ABORTED);
        ovc[m][y].open := false;
        undefine ovc[m][y].openpacket;
      endif;
    endfor;
    undefine st[m];
    st[m].valid := false;
  end;
end;

-- firmware, through the table port and the epoch controller

function Uncovered(): boolean;
begin
  for m: MeshPort do
    if portdead[m] & !covered[m] then return true; endif;
  endfor;
  return false;
end;

-- firmware repairs after a fault, with entries that avoid every port it knows is dead
ruleset d: DestId; e: Entry do
  rule "firmware writes idle table"
    (e = UNREACHABLE | e = DOWN_Y | e = DOWN_Z) & (fw = FW_WRITING | (fw = FW_IDLE & Uncovered())) &
    !cfgvalid & !written[d] & !draining &
    !((InDownMask(e, 0) | InUpMask(e, 0)) & (portdead[0] & (fw = FW_IDLE | known[0]))) &
    !((InDownMask(e, 1) | InUpMask(e, 1)) & (portdead[1] & (fw = FW_IDLE | known[1])))
  ==>
  begin
    if fw = FW_IDLE then known := portdead; endif;
    fw := FW_WRITING;
    cfgvalid := true;
    cfgdest := d;
    cfgentry := e;
  end;
end;

rule "firmware advances"
  fw = FW_WRITTEN
==>
begin
  epoch := 1 - epoch;
  draining := true;
  fw := FW_DRAINING;
  covered := known;
  for d: DestId do written[d] := false; endfor;
end;

function SetBusy(s: SetId): boolean;
begin
  for v: VcId do
    if SetOfVc(v) = s & (ivc[v].count > 0 | ivc[v].abortpending) then return true; endif;
  endfor;
  for x: PortId do
    if !portdead[x] & (ovc[x][s].busy | ovc[x][s].credits < LINKDEPTH) then return true; endif;
    if st[x].valid then
      if st[x].set = s then return true; endif;
    endif;
  endfor;
  for x: PortId do
    if ir[x].valid then
      if ir[x].set = s then return true; endif;
    endif;
    if source[x].sending then
      if source[x].epoch = s then return true; endif;
    endif;
  endfor;
  return false;
end;

rule "firmware clears draining"
  fw = FW_DRAINING & !SetBusy(1 - epoch)
==>
begin
  draining := false;
  fw := FW_IDLE;
end;

-- deadlock: every other state must have a move that changes it

rule "settled"
  !draining & !cfgvalid & fw = FW_IDLE & !Uncovered() &
  forall p: PacketId do packet[p].status >= FORWARDED end
==>
begin
  settled := !settled;
end;

startstate "after boot"
begin
  for p: PacketId do
    undefine packet[p];
    packet[p].status := WAITING;
    packet[p].affected := false;
  endfor;
  for v: VcId do
    undefine ivc[v];
    ivc[v].count := 0;
    ivc[v].mode := IDLE;
    ivc[v].request := false;
    ivc[v].open := false;
    ivc[v].abortpending := false;
  endfor;
  for x: PortId do
    for y: SetId do
      undefine ovc[x][y];
      ovc[x][y].busy := false;
      ovc[x][y].headsent := false;
      ovc[x][y].credits := LINKDEPTH;
      ovc[x][y].open := false;
      creditin[x][y] := false;
    endfor;
    undefine st[x];
    st[x].valid := false;
    undefine ir[x];
    ir[x].valid := false;
    undefine source[x];
    source[x].sending := false;
    source[x].credits[0] := DEPTH;
    source[x].credits[1] := DEPTH;
  endfor;
  source[0].next := 1;
  source[0].last := 2;
  source[1].next := 3;
  source[1].last := 3;
  undefine lookups;
  lookupcount := 0;

  table[0][0] := UP_Y_DOWN_Z;
  table[0][1] := DOWN_Y;
  table[1][0] := UNWRITTEN;
  table[1][1] := UNWRITTEN;
  epoch := 0;
  draining := false;
  for m: MeshPort do portdead[m] := false; endfor;
  faults := 0;
  fw := FW_IDLE;
  for m: MeshPort do
    covered[m] := false;
    known[m] := false;
  endfor;
  settled := false;
  cfgvalid := false;
  undefine cfgdest;
  undefine cfgentry;
  written[0] := false;
  written[1] := false;
end;

-- ownership

invariant "one packet per output VC"
  forall x: PortId do forall y: SetId do
    ovc[x][y].busy ->
      (ivc[ovc[x][y].owner].mode = ALLOC & ivc[ovc[x][y].owner].out = x & ivc[ovc[x][y].owner].outset = y)
  end end;

invariant "allocated VC owns its output VC"
  forall v: VcId do
    ivc[v].mode = ALLOC ->
      (ovc[ivc[v].out][ivc[v].outset].busy & ovc[ivc[v].out][ivc[v].outset].owner = v)
  end;

invariant "no output VC held on a dead port"
  forall x: PortId do forall y: SetId do
    portdead[x] -> !ovc[x][y].busy
  end end;

