#include "dome/build.h"

#include <algorithm>
#include <cmath>
#include <functional>
#include <limits>
#include <queue>
#include <set>
#include <sstream>

#include "dome/error.h"
#include "dome/shapes.h"
#include "dome/solution.h"

namespace dome {

namespace {

const double kLn9 = std::log(9.0);
const double kViaPenalty = 0.5;  // um of wire that one turn is worth
// Longest track between two drops of one stage run (um)
const double kRunGap = 12.0;
// Drafts of a latency-first tree before the one that is kept
const int kDrafts = 3;

struct Option {
    double cap = 0, elm = 0, cost = 0;
    int pins = 0;
    bool bufferOnly = false;
    std::string buffer;
    std::vector<int> pick;
};

// Options that no other beats on cost, load and Elmore delay. Where more
// than `keep` remain, they are thinned evenly along the Elmore delay, so that
// the lightest and the fastest options always survive for the tree above.
void prune(std::vector<Option>& options, size_t keep) {
    std::sort(options.begin(), options.end(), [](const Option& a, const Option& b) {
        if (a.cost != b.cost) return a.cost < b.cost;
        if (a.cap != b.cap) return a.cap < b.cap;
        return a.elm < b.elm;
    });
    std::vector<Option> kept;
    for (auto& option : options) {
        bool dominated = false;
        for (auto& other : kept)
            if (other.cap <= option.cap + 1e-9 && other.elm <= option.elm + 1e-9 && other.cost <= option.cost + 1e-9 &&
                other.bufferOnly >= option.bufferOnly) {
                dominated = true;
                break;
            }
        if (!dominated) kept.push_back(option);
    }
    if (kept.size() > keep) {
        std::stable_sort(kept.begin(), kept.end(), [](const Option& a, const Option& b) { return a.elm < b.elm; });
        std::vector<Option> thinned;
        for (size_t i = 0; i < keep; ++i) thinned.push_back(kept[i * (kept.size() - 1) / (keep - 1)]);
        auto cheapest = std::min_element(kept.begin(), kept.end(), [](const Option& a, const Option& b) { return a.cost < b.cost; });
        bool has = false;
        for (auto& option : thinned) has = has || (option.cost == cheapest->cost && option.elm == cheapest->elm);
        if (!has) thinned.back() = *cheapest;
        kept.swap(thinned);
    }
    options.swap(kept);
}

}  // namespace

bool balancedMuxInput(const Problem& problem, int net, const std::string& load) {
    size_t at = load.find('/');
    if (at == std::string::npos || findLoadSink(problem, load) >= 0) return false;
    const Mux* mux = problem.mux(load.substr(0, at));
    if (!mux) return false;
    int index = static_cast<int>(mux - problem.muxes.data());
    std::string pin = load.substr(at + 1), clock;
    for (auto& entry : mux->inputByClock)
        if (entry.second == pin) clock = entry.first;
    const auto& loads = problem.nets[net].loads;
    for (auto& mode : modeNames(problem)) {
        auto selected = muxSelection(problem, mode);
        auto found = selected.find(index);
        if (found == selected.end() || found->second != pin) continue;
        for (auto& reach : problem.reaches)
            if (reach.mode == mode && reach.clock == clock && reach.mux == "-" &&
                std::find(loads.begin(), loads.end(), reach.sink) != loads.end())
                return true;
    }
    return false;
}

bool passedMuxInput(const Problem& problem, int mux, const std::string& pin) {
    for (auto& mode : modeNames(problem)) {
        auto selected = muxSelection(problem, mode);
        auto found = selected.find(mux);
        if (found != selected.end() && found->second == pin) return true;
    }
    return false;
}

int findLoadSink(const Problem& problem, const std::string& load) {
    for (size_t s = 0; s < problem.sinks.size(); ++s)
        if (problem.sinks[s].name == load) return static_cast<int>(s);
    return -1;
}

Builder::Builder(Engine& engine)
    : sites(engine.problem), engine_(engine), problem_(engine.problem), graph_(engine.graph) {
    owner.assign(graph_.nodes.size(), -1);

    // Delay per um of a repeated vertical-layer line at the first corner,
    // used only to place merge points.
    const Layer& layer = problem_.layer(graph_.verticalLayer);
    const BufferCell& middle = problem_.buffers[problem_.buffers.size() / 2];
    const LibCell* cell = engine_.models.cells[0].at(middle.name);
    const TimingArc* arc = combinationalArc(*cell, middle.input, middle.output);
    double length = 80;
    double wire = layer.capacitance * length;
    double input = cell->pin(middle.input)->riseCap();
    double delay = arc->cellRise.lookup(30, wire + input) + layer.resistance * length * (0.5 * wire + input);
    delayPerUm_ = delay / length;

    const BufferCell& stage = stageCell();
    for (size_t k = 0; k < engine_.models.corners.size(); ++k) {
        const LibCell* stageLib = engine_.models.cells[k].at(stage.name);
        double stageLoad = stageLib->pin(stage.input)->riseCap() + 2 * engine_.accessC() + layer.capacitance * 2.4;
        stageDelay_.push_back(combinationalArc(*stageLib, stage.input, stage.output)->cellRise.lookup(30, stageLoad));
    }
}

double Builder::stageDelay(int corner) const { return stageDelay_[corner]; }

// Of the buffers with at most twice the stage cell's input capacitance, the
// one whose delay driving its own kind grows least from the last corner to
// the first
const BufferCell& Builder::lowRatioCell() const {
    const BufferCell& stage = stageCell();
    const auto& cells = engine_.models.cells;
    const size_t corners = engine_.models.corners.size();
    const Layer& layer = problem_.layer(graph_.verticalLayer);
    double stageInput = cells[0].at(stage.name)->pin(stage.input)->riseCap();
    const BufferCell* best = &stage;
    double bestRatio = 1e9;
    for (auto& buffer : problem_.buffers) {
        double input = cells[0].at(buffer.name)->pin(buffer.input)->riseCap();
        if (input > 2 * stageInput) continue;
        std::vector<double> delay;
        for (size_t k = 0; k < corners; ++k) {
            const LibCell* lib = cells[k].at(buffer.name);
            double load = lib->pin(buffer.input)->riseCap() + 2 * engine_.accessC() + layer.capacitance * 2.4;
            delay.push_back(combinationalArc(*lib, buffer.input, buffer.output)->cellRise.lookup(30, load));
        }
        double ratio = delay.front() / delay.back();
        if (ratio < bestRatio - 1e-9) {
            bestRatio = ratio;
            best = &buffer;
        }
    }
    return *best;
}

void Builder::markChannels() {
    inChannel_.assign(graph_.nodes.size(), 0);
    for (size_t n = 0; n < graph_.nodes.size(); ++n) {
        const Node& node = graph_.nodes[n];
        double rowY = snap(std::floor(node.y / sites.siteHeight) * sites.siteHeight);
        for (double y : {rowY, snap(rowY - sites.siteHeight), snap(rowY + sites.siteHeight)}) {
            const std::vector<FreeRun>* runs = sites.row(y);
            if (!runs) continue;
            for (auto& run : *runs)
                if (node.x >= run.x0 - 1.0 && node.x <= run.x1 + 1.0) inChannel_[n] = 1;
        }
    }
}

// Port's repeater: the first drop on a path from the port that the track
// runs straight through
int Builder::straightDrop(const std::vector<int>& path) const {
    for (size_t i = 1; i + 1 < path.size(); ++i) {
        int n = path[i];
        if (!graph_.nodes[n].drop || !graph_.tracks[graph_.nodes[n].track].vertical) continue;
        if (!graph_.sameTrack(path[i - 1], n) || !graph_.sameTrack(path[i + 1], n)) continue;
        if (graph_.nodes[path[i - 1]].partner == n || graph_.nodes[path[i + 1]].partner == n) continue;
        return static_cast<int>(i);
    }
    return -1;
}

// Buffers stay clear of the mux, whose pin stubs fill the rows around it.
bool Builder::bufferSite(int node, bool nearOutputs) const {
    const Node& n = graph_.nodes[node];
    if (!n.drop) return false;
    for (auto& pin : pinPoints_)
        if (!(nearOutputs && pin.output) && std::fabs(n.x - pin.x) + std::fabs(n.y - pin.y) < kPinClearance) return false;
    return true;
}

bool Builder::placeAt(int node, const std::string& cell, Placement& placement) const {
    const Node& n = graph_.nodes[node];
    bool vertical = graph_.tracks[n.track].vertical;
    return sites.place(problem_, cell, n.x, n.rowY, vertical ? kDropReach : kDropReach - kDropOffset, placement);
}

bool Builder::passable(int node) const {
    const Node& n = graph_.nodes[node];
    return n.sink < 0 && n.pinTerminal < 0 && !n.closed;
}

std::vector<int> Builder::route(const std::vector<int>& from, const std::vector<int>& to, int net) const {
    (void)net;
    const size_t count = graph_.nodes.size();
    std::vector<double> distance(count, std::numeric_limits<double>::infinity());
    std::vector<int> previous(count, -1);
    std::vector<char> target(count, 0);
    for (int t : to) target[t] = 1;
    using Entry = std::pair<double, int>;
    std::priority_queue<Entry, std::vector<Entry>, std::greater<Entry>> heap;
    for (int f : from) {
        distance[f] = 0;
        heap.push({0, f});
    }
    int reached = -1;
    while (!heap.empty()) {
        auto [d, node] = heap.top();
        heap.pop();
        if (d > distance[node]) continue;
        if (target[node]) {
            reached = node;
            break;
        }
        bool start = std::find(from.begin(), from.end(), node) != from.end();
        if (!start && !passable(node)) continue;
        for (const Edge& edge : graph_.adjacency[node]) {
            int next = edge.to;
            if (owner[next] >= 0 && !target[next]) continue;
            double weight = inChannel_[node] && inChannel_[next] ? 1.0 : kOverMacroWeight;
            double step = edge.length * weight + (edge.via ? kViaPenalty : 0);
            if (d + step < distance[next]) {
                distance[next] = d + step;
                previous[next] = node;
                heap.push({distance[next], next});
            }
        }
    }
    std::vector<int> path;
    for (int at = reached; at >= 0; at = previous[at]) path.push_back(at);
    std::reverse(path.begin(), path.end());
    return path;
}

// Predecessors of the weighted shortest paths from `from`, as route() takes
// them, to every node marked in `target`. Targets and other roots are ends,
// never passed through.
std::vector<int> Builder::searchFrom(int from, const std::vector<char>& root, const std::vector<char>& target) const {
    const size_t count = graph_.nodes.size();
    std::vector<double> distance(count, std::numeric_limits<double>::infinity());
    std::vector<int> previous(count, -1);
    using Entry = std::pair<double, int>;
    std::priority_queue<Entry, std::vector<Entry>, std::greater<Entry>> heap;
    distance[from] = 0;
    heap.push({0, from});
    size_t left = 0;
    for (char t : target) left += t;
    while (!heap.empty() && left > 0) {
        auto [d, node] = heap.top();
        heap.pop();
        if (d > distance[node]) continue;
        if (node != from && (target[node] || root[node])) {
            if (target[node]) --left;
            continue;
        }
        if (node != from && !passable(node)) continue;
        for (const Edge& edge : graph_.adjacency[node]) {
            int next = edge.to;
            if (owner[next] >= 0 && !target[next]) continue;
            double weight = inChannel_[node] && inChannel_[next] ? 1.0 : kOverMacroWeight;
            double step = edge.length * weight + (edge.via ? kViaPenalty : 0);
            if (d + step < distance[next]) {
                distance[next] = d + step;
                previous[next] = node;
                heap.push({distance[next], next});
            }
        }
    }
    return previous;
}

void Builder::attachPins(Trunk& trunk) {
    const Layer& vertical = problem_.layer(graph_.verticalLayer);

    // Clock ports
    for (auto& net : problem_.nets) {
        if (net.driver.find('/') != std::string::npos) continue;
        const Port* port = problem_.port(net.driver);
        if (!port) throw InputError(problem_.path + ": net " + net.name + " is driven by " + net.driver + ", which is neither a port record nor a mux output");
        if (trunk.portNodes.count(port->name)) continue;
        const Layer& layer = problem_.layer(port->layer);
        int best = -1;
        double bestAlong = 0;
        for (int t = 0; t < static_cast<int>(graph_.tracks.size()); ++t) {
            const GraphTrack& track = graph_.tracks[t];
            if (track.layer != layer.name && layer.index >= vertical.index) continue;
            if (layer.index < vertical.index && !track.vertical) continue;
            double across = track.vertical ? 0.5 * (port->box.x0 + port->box.x1) : 0.5 * (port->box.y0 + port->box.y1);
            double low = track.vertical ? port->box.x0 : port->box.y0;
            double high = track.vertical ? port->box.x1 : port->box.y1;
            if (track.coordinate < low - 1e-6 || track.coordinate > high + 1e-6) continue;
            double along = track.vertical ? 0.5 * (port->box.y0 + port->box.y1) : 0.5 * (port->box.x0 + port->box.x1);
            double alongLow = track.vertical ? port->box.y0 : port->box.x0;
            double alongHigh = track.vertical ? port->box.y1 : port->box.x1;
            // The piece of the track that runs through the port
            if (track.end < alongLow - 1e-6 || track.start > alongHigh + 1e-6) continue;
            along = std::min(std::max(along, track.start), track.end);
            (void)across;
            best = t;
            bestAlong = along;
            break;
        }
        int node = -1;
        if (best >= 0) {
            const GraphTrack& track = graph_.tracks[best];
            double x = track.vertical ? track.coordinate : bestAlong;
            double y = track.vertical ? bestAlong : track.coordinate;
            double nearest = 1e18;
            for (int n : track.nodes) {
                const Node& candidate = graph_.nodes[n];
                bool inside = candidate.x >= port->box.x0 - 1e-6 && candidate.x <= port->box.x1 + 1e-6 &&
                              candidate.y >= port->box.y0 - 1e-6 && candidate.y <= port->box.y1 + 1e-6;
                double d = std::fabs(candidate.x - x) + std::fabs(candidate.y - y);
                if (inside && d < nearest) {
                    nearest = d;
                    node = n;
                }
            }
            if (node < 0 && track.vertical) node = attachPoint(graph_, problem_, x, y, 0.001);
            if (node < 0 && !track.vertical) {
                // Horizontal port: use the nearest node on the track.
                double bestDistance = 1e18;
                for (int n : track.nodes) {
                    double d = std::fabs(graph_.nodes[n].x - x);
                    if (d < bestDistance) {
                        bestDistance = d;
                        node = n;
                    }
                }
            }
        }
        if (node < 0)
            throw InputError(problem_.path + ": no reserved track reaches clock port " + port->name);
        graph_.nodes[node].pinTerminal = 1;
        owner.resize(graph_.nodes.size(), -1);
        trunk.portNodes[port->name] = node;
    }

    // Mux pins
    for (int m = 0; m < static_cast<int>(problem_.muxes.size()); ++m) {
        const Mux& mux = problem_.muxes[m];
        const LibCell* cell = engine_.models.cells[0].at(mux.cell);
        double width = cell->area > 0 ? std::round(cell->area / problem_.site.height / problem_.site.width) * problem_.site.width : 0;
        std::vector<std::string> pins = {mux.output};
        for (auto& input : mux.inputByClock) pins.push_back(input.second);
        const int top = problem_.layer(graph_.verticalLayer).index;
        std::vector<PinAccess> accesses;
        for (auto& pin : pins) accesses.push_back(cellPinAccess(problem_, mux.cell, pin, mux.x, mux.y, mux.orientation, width));

        // The pins are placed in order, and a pin with no room sends the
        // search back to try the earlier pins at other heights. Stubs on a
        // shared column need the 0.031 um end-to-end rule, which a short
        // input bar cannot meet beside an output stack on its middle height.
        struct Choice {
            int track;
            double stackY, landing, pinY;
        };
        std::vector<Choice> chosen;
        std::vector<Shape> placed;
        long budget = 200000;
        size_t deepest = 0;
        std::function<bool(size_t)> search = [&](size_t p) -> bool {
            if (p == pins.size()) return true;
            deepest = std::max(deepest, p);
            const PinAccess& access = accesses[p];
            const std::string net = mux.instance + "/" + pins[p];
            std::vector<int> usedTracks;
            for (auto& choice : chosen) usedTracks.push_back(choice.track);

            // Heights on the bar, from its middle outwards; those two M2
            // pitches clear of the other pins' stubs come first.
            std::vector<double> heights, crowded;
            for (int step = 0; step < 24; ++step) {
                double trial = snap(0.5 * (access.y0 + access.y1) + (step % 2 ? 1 : -1) * 0.009 * ((step + 1) / 2));
                if (trial < access.y0 + 0.015 || trial > access.y1 - 0.015) continue;
                bool clear = true;
                for (auto& choice : chosen) clear = clear && std::fabs(choice.pinY - trial) >= 0.045;
                (clear ? heights : crowded).push_back(trial);
            }
            heights.insert(heights.end(), crowded.begin(), crowded.end());

            // A track of its own first, then a shared one, with the stack
            // on the pin's height or beside it
            for (double offset : {0.0, 1.3, -1.3, 1.8, -1.8, 0.9, -0.9, 2.2, -2.2})
                for (int shared = 0; shared < 2; ++shared)
                    for (double height : heights) {
                        if (--budget < 0) return false;
                        double stackY = snap(height + offset);
                        int track = attachTrack(graph_, access.x, stackY, 2.0, shared ? std::vector<int>() : usedTracks);
                        if (track < 0) continue;
                        bool mine = std::find(usedTracks.begin(), usedTracks.end(), track) != usedTracks.end();
                        if (shared && !mine) continue;
                        bool clear = true;
                        for (auto& choice : chosen)
                            clear = clear && (choice.track != track || std::fabs(choice.stackY - stackY) >= 0.3);
                        if (!clear) continue;
                        // A buffer drop close by gives its node to the pin, so the stack lands there.
                        double landing = snap(stackY);
                        for (int n : graph_.tracks[track].nodes) {
                            const Node& other = graph_.nodes[n];
                            bool taken = false;
                            for (auto& choice : chosen) taken = taken || (choice.track == track && choice.landing == other.y);
                            if (other.drop && !taken && std::fabs(other.y - stackY) < 0.3) {
                                landing = other.y;
                                break;
                            }
                        }
                        std::vector<Shape> shapes =
                            accessShapes(problem_, net, top, graph_.tracks[track].coordinate, landing, access.x, height);
                        for (auto& shape : shapes) clear = clear && !conflicts(problem_, shape, placed);
                        if (!clear) continue;

                        chosen.push_back({track, stackY, landing, height});
                        size_t before = placed.size();
                        placed.insert(placed.end(), shapes.begin(), shapes.end());
                        if (search(p + 1)) return true;
                        chosen.pop_back();
                        placed.resize(before);
                        if (budget < 0) return false;
                    }
            return false;
        };

        if (!search(0)) {
            const std::string net = mux.instance + "/" + pins[deepest];
            const PinAccess& access = accesses[deepest];
            if (attachTrack(graph_, access.x, snap(0.5 * (access.y0 + access.y1)), 2.0) < 0)
                throw InputError(problem_.path + ": no reserved track within 2 um of mux pin " + net);
            throw NoSolution("no reserved track within 2 um of mux pin " + net + " leaves room for its stubs");
        }
        for (size_t p = 0; p < pins.size(); ++p) {
            int node = attachOnTrack(graph_, chosen[p].track, chosen[p].stackY);
            graph_.nodes[node].pinTerminal = 1;
            trunk.muxPins[{m, pins[p]}] = {node, accesses[p].x, chosen[p].pinY};
            pinPoints_.push_back({accesses[p].x, chosen[p].pinY, p == 0});
        }
    }
    owner.resize(graph_.nodes.size(), -1);
}


double Builder::estimateLoadDelay(const Trunk& trunk, const std::string& load) const {
    int sink = findLoadSink(problem_, load);
    if (sink >= 0) return engine_.models.insertion[0][sink].delay(30, true);
    for (int m = 0; m < static_cast<int>(problem_.muxes.size()); ++m) {
        const Mux& mux = problem_.muxes[m];
        for (auto& input : mux.inputByClock) {
            if (load != mux.instance + "/" + input.second) continue;
            // Mux arc plus the mean latency of the tree it drives.
            const LibCell* cell = engine_.models.cells[0].at(mux.cell);
            const TimingArc* arc = combinationalArc(*cell, input.second, mux.output);
            double delay = arc->cellRise.lookup(30, 3);
            for (auto& tree : trunk.trees) {
                if (tree.sourceMux != m) continue;
                TreeTiming timing = engine_.time(tree, 0, 0, 0, 30, 30, input.second);
                double sum = 0;
                int count = 0;
                for (size_t i = 0; i < tree.nodes.size(); ++i)
                    if (tree.nodes[i].sink >= 0) {
                        sum += timing.rise[i] +
                               engine_.models.insertion[0][tree.nodes[i].sink].delay(timing.riseSlew[i], true);
                        ++count;
                    }
                if (count) delay = sum / count;
            }
            return delay;
        }
    }
    throw InputError(problem_.path + ": load " + load + " is neither a sink nor a mux input");
}


Tree Builder::topology(Trunk& trunk, int netIndex, std::ostream& log, const Branch* branch) {
    const ClockNet& net = problem_.nets[netIndex];
    const std::vector<std::string>& names = branch ? branch->loads : net.loads;
    Tree tree;
    tree.net = netIndex;

    // Driver
    int driverNode = -1;
    size_t slash = net.driver.find('/');
    if (branch) {
        driverNode = branch->node;
    } else if (slash == std::string::npos) {
        driverNode = trunk.portNodes.at(net.driver);
    } else {
        std::string instance = net.driver.substr(0, slash), pin = net.driver.substr(slash + 1);
        const Mux* mux = problem_.mux(instance);
        if (!mux || mux->output != pin)
            throw InputError(problem_.path + ": net " + net.name + " driver " + net.driver + " is not a mux output");
        tree.sourceMux = static_cast<int>(mux - problem_.muxes.data());
        driverNode = trunk.muxPins.at({tree.sourceMux, pin}).node;
    }
    if (names.empty()) throw InputError(problem_.path + ": net " + net.name + " has no load");

    // Loads and their candidate nodes
    std::vector<NetLoad> loads;
    double cx = 0, cy = 0;
    for (auto& name : names) {
        NetLoad load;
        load.sink = findLoadSink(problem_, name);
        if (load.sink >= 0) {
            load.candidates = graph_.sinkNodes[load.sink];
        } else {
            size_t at = name.find('/');
            const Mux* mux = at == std::string::npos ? nullptr : problem_.mux(name.substr(0, at));
            if (!mux) throw InputError(problem_.path + ": load " + name + " of net " + net.name + " is neither a sink nor a mux input");
            load.mux = static_cast<int>(mux - problem_.muxes.data());
            load.pin = name.substr(at + 1);
            auto found = trunk.muxPins.find({load.mux, load.pin});
            if (found == trunk.muxPins.end())
                throw InputError(problem_.path + ": load " + name + " is not an input pin named by a muxin record");
            load.candidates = {found->second.node};
        }
        load.delay = estimateLoadDelay(trunk, name);
        cx += graph_.nodes[load.candidates.front()].x;
        cy += graph_.nodes[load.candidates.front()].y;
        loads.push_back(load);
    }
    cx /= loads.size();
    cy /= loads.size();
    if (branch && branch->lead == Branch::branchPoint) {
        cx = graph_.nodes[driverNode].x;
        cy = graph_.nodes[driverNode].y;
    }
    if (branch && branch->lead == Branch::netLoads) {
        cx = cy = 0;
        for (auto& name : net.loads) {
            int sink = findLoadSink(problem_, name);
            size_t at = name.find('/');
            const Mux* mux = sink >= 0 || at == std::string::npos ? nullptr : problem_.mux(name.substr(0, at));
            auto pin = mux ? trunk.muxPins.find({static_cast<int>(mux - problem_.muxes.data()), name.substr(at + 1)})
                           : trunk.muxPins.end();
            int node = sink >= 0 ? graph_.sinkNodes[sink].front() : pin != trunk.muxPins.end() ? pin->second.node : -1;
            if (node < 0) throw InputError(problem_.path + ": load " + name + " of net " + net.name + " is neither a sink nor a mux input");
            cx += graph_.nodes[node].x / net.loads.size();
            cy += graph_.nodes[node].y / net.loads.size();
        }
    }

    const size_t count = graph_.nodes.size();
    std::vector<int> parent(count, -1);
    std::vector<int> subtreeOf(count, -1);

    struct Subtree {
        int root = -1;
        double delay = 0;
        bool alive = true;
        bool staged = false;
        std::string name;
        double lead = 0;  // track from a load's root down to its pin
    };
    std::vector<Subtree> subtrees;
    for (auto& load : loads) {
        const std::string& name = names[&load - loads.data()];
        std::vector<int> free;
        for (int candidate : load.candidates)
            if (owner[candidate] < 0 && subtreeOf[candidate] < 0) free.push_back(candidate);
        if (free.empty()) throw NoSolution("every track point over " + name + " is taken");

        // Each load is led to the nearest buffer site in a channel, so that
        // the tree above never has to drive a pin across a partition.
        std::vector<int> blocked;
        for (size_t n = 0; n < count; ++n)
            if (subtreeOf[n] >= 0 && owner[n] < 0) {
                owner[n] = netIndex;
                blocked.push_back(static_cast<int>(n));
            }
        std::vector<int> chain, drops, lead;
        bool found = dropRun(free, 1, 20.0, cx, cy, chain, drops, lead);
        for (int n : blocked) owner[n] = -1;
        std::vector<int> run;
        if (found) {
            run = chain;
            run.insert(run.end(), lead.begin() + 1, lead.end());
        } else {
            int chosen = free.front();
            double best = 1e18;
            for (int candidate : free) {
                double d = std::fabs(graph_.nodes[candidate].x - cx) + std::fabs(graph_.nodes[candidate].y - cy);
                if (d < best) {
                    best = d;
                    chosen = candidate;
                }
            }
            run = {chosen};
            log << "net " << net.name << ": no buffer site near " << name << "\n";
        }
        Subtree leaf;
        for (size_t i = 1; i < run.size(); ++i) {
            parent[run[i]] = run[i - 1];
            leaf.lead += graph_.distanceAlong(run[i - 1], run[i]);
        }
        for (int n : run) subtreeOf[n] = static_cast<int>(subtrees.size());
        leaf.root = run.front();
        leaf.delay = load.delay;
        leaf.name = name;
        subtrees.push_back(leaf);
    }

    // A mux or a clock port drives exactly one repeater, at the nearest
    // buffer drop that a straight track run passes through. The port is
    // modelled as its input transition behind an ideal source, which
    // under-predicts the slew at the end of a long run, so its net is kept
    // short.
    std::vector<int> repeaterChain;
    if (tree.sourceMux >= 0) {
        std::vector<int> drops;
        for (size_t n = 0; n < count; ++n) {
            const Node& node = graph_.nodes[n];
            if (!node.drop || owner[n] >= 0 || !bufferSite(static_cast<int>(n), true)) continue;
            int free = 0;
            for (const Edge& edge : graph_.adjacency[n])
                if (!edge.via && owner[edge.to] < 0 && passable(edge.to)) ++free;
            if (free == 2) drops.push_back(static_cast<int>(n));
        }
        std::vector<int> path = route({driverNode}, drops, netIndex);
        if (path.size() < 2) throw NoSolution("net " + net.name + ": no buffer site near mux output " + net.driver);
        int drop = path.back(), before = path[path.size() - 2];
        int beyond = -1;
        for (const Edge& edge : graph_.adjacency[drop])
            if (!edge.via && edge.to != before) beyond = edge.to;
        path.push_back(beyond);
        repeaterChain = path;
        for (int n : repeaterChain) owner[n] = netIndex;
    }

    auto claim = [&](int node, int id) { subtreeOf[node] = id; };

    // A run of up to `wanted` stage sites at the root of subtree `side`,
    // entered from towards (x, y); the run's far end becomes the root.
    auto stageRun = [&](int side, int wanted, double x, double y, std::vector<int>& drops) {
        std::vector<int> roots;
        for (size_t n = 0; n < count; ++n)
            if (subtreeOf[n] >= 0 && static_cast<int>(n) != subtrees[side].root && owner[n] < 0) {
                owner[n] = netIndex;
                roots.push_back(static_cast<int>(n));
            }
        std::vector<int> chain, lead;
        bool found = dropRun({subtrees[side].root}, wanted, 40.0, x, y, chain, drops, lead);
        for (int n : roots) owner[n] = -1;
        if (!found) return false;
        std::vector<int> run = chain;
        run.insert(run.end(), lead.begin() + 1, lead.end());
        for (size_t i = 1; i < run.size(); ++i) parent[run[i]] = run[i - 1];
        parent[run.front()] = -1;
        for (int n : run) subtreeOf[n] = side;
        double length = 0;
        for (size_t i = 1; i < run.size(); ++i) length += graph_.distanceAlong(run[i - 1], run[i]);
        subtrees[side].root = run.front();
        subtrees[side].delay += delayPerUm_ * length;
        return true;
    };

    if (engine_.rules.latencyFirst && !branch) {
        std::vector<Lead> leads;
        for (size_t i = 0; i < loads.size(); ++i) {
            Lead lead;
            lead.root = subtrees[i].root;
            lead.length = subtrees[i].lead;
            lead.delay = subtrees[i].delay;
            lead.name = subtrees[i].name;
            lead.balanced = loads[i].sink >= 0 || balancedMuxInput(problem_, netIndex, lead.name);
            leads.push_back(lead);
        }
        growFromDriver(netIndex, driverNode, repeaterChain, leads, parent, subtreeOf, log);
        return assemble(trunk, tree, driverNode, loads, parent, subtreeOf);
    }

    // Where the engine places the mux, the load with the most latency behind
    // it is joined to the port first, by the shortest free route, and the
    // other loads are merged among themselves and balanced to it.
    std::vector<int> spine;
    int latest = -1;
    if (problem_.placesMux() && !branch && tree.sourceMux < 0 && loads.size() > 1) {
        for (size_t i = 0; i < loads.size(); ++i) {
            if (loads[i].mux >= 0 && !passedMuxInput(problem_, loads[i].mux, loads[i].pin)) continue;
            if (latest < 0 || loads[i].delay > loads[latest].delay) latest = static_cast<int>(i);
        }
        std::vector<int> blocked;
        for (size_t n = 0; n < count; ++n)
            if (subtreeOf[n] >= 0 && static_cast<int>(n) != subtrees[latest].root && owner[n] < 0) {
                owner[n] = netIndex;
                blocked.push_back(static_cast<int>(n));
            }
        if (latest >= 0) spine = route({driverNode}, {subtrees[latest].root}, netIndex);
        for (int n : blocked) owner[n] = -1;
        if (latest >= 0 && spine.size() < 2) {
            log << "net " << net.name << ": no free route from the port to " << subtrees[latest].name << "\n";
            spine.clear();
            latest = -1;
        } else if (latest >= 0) {
            for (size_t i = 1; i < spine.size(); ++i) {
                parent[spine[i]] = spine[i - 1];
                subtreeOf[spine[i]] = latest;
            }
            subtrees[latest].alive = false;
            double length = 0;
            for (size_t i = 1; i < spine.size(); ++i) length += graph_.distanceAlong(spine[i - 1], spine[i]);
            log << "net " << net.name << ": latest load " << subtrees[latest].name << " (" << subtrees[latest].delay
                << " ps behind it) joined to the port over " << length << " um\n";
        }
    }

    // The port's repeater goes on the spine, and the other loads join the
    // spine below it.
    int forcedIndex = straightDrop(spine);
    std::vector<int> joins;
    for (size_t i = forcedIndex < 0 ? 1 : forcedIndex + 2; i < spine.size(); ++i)
        if (passable(spine[i])) joins.push_back(spine[i]);

    // Merge bottom-up, the cheapest pair first
    int alive = static_cast<int>(std::count_if(subtrees.begin(), subtrees.end(), [](const Subtree& s) { return s.alive; }));
    while (alive > 1) {
        double bestCost = 1e18;
        int bestA = -1, bestB = -1;
        std::vector<int> bestPath;
        // Paths may run through nothing of any subtree but the two roots,
        // so every other claimed node is blocked while the roots are
        // searched from one at a time.
        std::vector<int> blocked;
        std::vector<char> isRoot(count, 0);
        for (auto& subtree : subtrees)
            if (subtree.alive) isRoot[subtree.root] = 1;
        for (size_t n = 0; n < count; ++n)
            if (subtreeOf[n] >= 0 && !isRoot[n] && owner[n] < 0) {
                owner[n] = netIndex;
                blocked.push_back(static_cast<int>(n));
            }
        for (int a = 0; a < static_cast<int>(subtrees.size()); ++a) {
            if (!subtrees[a].alive) continue;
            std::vector<char> target(count, 0);
            for (int b = a + 1; b < static_cast<int>(subtrees.size()); ++b)
                if (subtrees[b].alive) target[subtrees[b].root] = 1;
            std::vector<int> previous = searchFrom(subtrees[a].root, isRoot, target);
            for (int b = a + 1; b < static_cast<int>(subtrees.size()); ++b) {
                if (!subtrees[b].alive) continue;
                std::vector<int> path;
                if (previous[subtrees[b].root] >= 0) {
                    for (int at = subtrees[b].root; at >= 0; at = previous[at]) path.push_back(at);
                    std::reverse(path.begin(), path.end());
                }
                if (path.empty()) continue;
                double length = 0;
                for (size_t i = 1; i < path.size(); ++i) length += graph_.distanceAlong(path[i - 1], path[i]);
                double cost = length;
                if (engine_.rules.pairByDelay)
                    cost += std::fabs(subtrees[a].delay - subtrees[b].delay) / delayPerUm_;
                if (cost < bestCost) {
                    bestCost = cost;
                    bestA = a;
                    bestB = b;
                    bestPath = path;
                }
            }
        }

        for (int n : blocked) owner[n] = -1;
        if (bestA < 0) {
            // The roots are walled in by earlier merges. The nearest two
            // subtrees are joined at any of their nodes instead, and each is
            // hung again from the node where the path meets it.
            std::vector<int> claimed;
            for (size_t n = 0; n < count; ++n)
                if (subtreeOf[n] >= 0 && owner[n] < 0) {
                    owner[n] = netIndex;
                    claimed.push_back(static_cast<int>(n));
                }
            double shortest = 1e18;
            for (int a = 0; a < static_cast<int>(subtrees.size()); ++a) {
                if (!subtrees[a].alive) continue;
                std::vector<int> from, to;
                for (size_t n = 0; n < count; ++n) {
                    if (subtreeOf[n] < 0 || graph_.nodes[n].sink >= 0 || graph_.nodes[n].pinTerminal >= 0) continue;
                    if (subtreeOf[n] == a) from.push_back(static_cast<int>(n));
                    else if (subtreeOf[n] > a && subtrees[subtreeOf[n]].alive) to.push_back(static_cast<int>(n));
                }
                if (from.empty() || to.empty()) continue;
                std::vector<int> path = route(from, to, netIndex);
                if (path.size() < 2) continue;
                double length = 0;
                for (size_t i = 1; i < path.size(); ++i) length += graph_.distanceAlong(path[i - 1], path[i]);
                if (length < shortest) {
                    shortest = length;
                    bestA = a;
                    bestB = subtreeOf[path.back()];
                    bestPath = path;
                }
            }
            for (int n : claimed) owner[n] = -1;
            if (bestA < 0) {
                std::string name;
                for (size_t i = 0; i < subtrees.size(); ++i)
                    if (subtrees[i].alive) name = subtrees[i].name;
                throw NoSolution("net " + net.name + ": no free reserved-track path joins " + name +
                                 " to the rest of the tree");
            }
            for (int end : {bestPath.front(), bestPath.back()}) {
                std::vector<int> up;
                for (int at = end; at >= 0; at = parent[at]) up.push_back(at);
                for (size_t i = up.size() - 1; i > 0; --i) parent[up[i]] = up[i - 1];
                parent[end] = -1;
            }
            subtrees[bestA].root = bestPath.front();
            subtrees[bestB].root = bestPath.back();
            log << "net " << net.name << ": " << subtrees[bestA].name << " and " << subtrees[bestB].name
                << " joined away from their roots\n";
        }

        // The wire between the two roots absorbs only so much. Beyond that
        // the faster side needs delay stages, which go in a run of sites at
        // its own root, so that one chain serves every sink below it.
        if (bestA >= 0) {
            double total = 0;
            for (size_t i = 1; i < bestPath.size(); ++i) total += graph_.distanceAlong(bestPath[i - 1], bestPath[i]);
            int fast = subtrees[bestA].delay < subtrees[bestB].delay ? bestA : bestB;
            int slow = fast == bestA ? bestB : bestA;
            double excess = subtrees[slow].delay - subtrees[fast].delay - delayPerUm_ * total;
            // The slower side gets a few sites as well, because the
            // estimates are rough and the balance may need either side.
            bool moved = false;
            for (int side : {fast, slow}) {
                if (subtrees[side].staged) continue;
                subtrees[side].staged = true;
                double need = side == fast ? std::max(excess, 0.0) : 0.0;
                int wanted = static_cast<int>(std::ceil(need / stageDelay_[0])) + engine_.rules.spareStages;
                const Node& towards = graph_.nodes[subtrees[side == fast ? slow : fast].root];
                std::vector<int> drops;
                if (!stageRun(side, wanted, towards.x, towards.y, drops)) {
                    log << "net " << net.name << ": no run of stage sites near " << subtrees[side].name << "\n";
                    continue;
                }
                log << "net " << net.name << ": " << drops.size() << " stage sites above " << subtrees[side].name;
                if (need > 0) log << ", " << excess << " ps short of " << subtrees[slow].name << " at the first corner";
                log << "\n";
                moved = true;
            }
            if (moved) continue;
        }

        // Merge point where the two estimated delays meet
        std::vector<double> along(bestPath.size(), 0);
        for (size_t i = 1; i < bestPath.size(); ++i) along[i] = along[i - 1] + graph_.distanceAlong(bestPath[i - 1], bestPath[i]);
        double total = along.back();
        double wanted = 0.5 * (total + (subtrees[bestB].delay - subtrees[bestA].delay) / delayPerUm_);
        wanted = std::min(std::max(wanted, 0.0), total);
        // Free track still connected to the driver, so that the merge point
        // is never walled in by the trees around it
        std::vector<char> open(count, 0), onPath(count, 0);
        for (int n : bestPath) onPath[n] = 1;
        {
            int from = repeaterChain.empty() ? driverNode : repeaterChain.back();
            std::vector<int> stack;
            for (const Edge& edge : graph_.adjacency[from]) stack.push_back(edge.to);
            for (int join : joins)
                for (const Edge& edge : graph_.adjacency[join]) stack.push_back(edge.to);
            while (!stack.empty()) {
                int n = stack.back();
                stack.pop_back();
                if (open[n] || onPath[n] || owner[n] >= 0 || subtreeOf[n] >= 0 || !passable(n)) continue;
                open[n] = 1;
                for (const Edge& edge : graph_.adjacency[n]) stack.push_back(edge.to);
            }
        }
        int merge = -1;
        double bestGap = 1e18;
        for (size_t i = 0; i < bestPath.size(); ++i) {
            int n = bestPath[i];
            bool endpoint = i == 0 || i + 1 == bestPath.size();
            if (!passable(n)) continue;
            if (!endpoint && !graph_.nodes[n].crossing) continue;
            // Path interior nodes are not claimed yet; count their exits
            // besides the path itself.
            int exits = 0;
            for (const Edge& edge : graph_.adjacency[n]) {
                int next = edge.to;
                bool along = (i > 0 && next == bestPath[i - 1]) || (i + 1 < bestPath.size() && next == bestPath[i + 1]);
                if (!along && open[next]) ++exits;
            }
            if (exits == 0) continue;
            double gap = std::fabs(along[i] - wanted) + (inChannel_[n] ? 0.0 : 20.0);
            if (gap < bestGap) {
                bestGap = gap;
                merge = static_cast<int>(i);
            }
        }
        if (merge < 0) merge = static_cast<int>(bestPath.size()) / 2;
        int id = static_cast<int>(subtrees.size());
        for (int n : bestPath) claim(n, id);
        for (size_t n = 0; n < count; ++n)
            if (subtreeOf[n] == bestA || subtreeOf[n] == bestB) subtreeOf[n] = id;
        // Re-point parents along the path towards the merge point.
        for (int i = 0; i < merge; ++i) parent[bestPath[i]] = bestPath[i + 1];
        for (size_t i = merge + 1; i < bestPath.size(); ++i) parent[bestPath[i]] = bestPath[i - 1];
        parent[bestPath[merge]] = -1;
        double delay = std::max(subtrees[bestA].delay + delayPerUm_ * along[merge],
                                subtrees[bestB].delay + delayPerUm_ * (total - along[merge]));
        subtrees[bestA].alive = subtrees[bestB].alive = false;
        std::string name = "(" + subtrees[bestA].name + " " + subtrees[bestB].name + ")";
        // A load that meets the rest only at the last merge keeps a branch
        // of its own from the root.
        if (alive == 2)
            for (int side : {bestA, bestB})
                if (subtrees[side].name.find('(') == std::string::npos)
                    log << "net " << net.name << ": " << subtrees[side].name
                        << " gets a branch of its own, because its delay estimate of " << subtrees[side].delay
                        << " ps and its distance pair it with no other load first\n";
        log << "net " << net.name << ": merge " << subtrees[bestA].name << " with " << subtrees[bestB].name << " over "
            << total << " um, at " << along[merge] << " um, estimates " << subtrees[bestA].delay << " and "
            << subtrees[bestB].delay << " ps\n";
        Subtree merged;
        merged.root = bestPath[merge];
        merged.delay = delay;
        merged.name = name;
        subtrees.push_back(merged);
        --alive;
    }

    // The other loads join the spine below the port's repeater, with a run
    // of stage sites at their root as the faster side of a merge gets.
    if (!spine.empty()) {
        int rest = -1;
        for (size_t i = 0; i < subtrees.size(); ++i)
            if (subtrees[i].alive) rest = static_cast<int>(i);
        std::vector<double> below(count, 0);
        for (size_t i = spine.size() - 1; i-- > 0;)
            below[spine[i]] = below[spine[i + 1]] + graph_.distanceAlong(spine[i], spine[i + 1]);
        auto reach = [&](const std::vector<int>& from) {
            std::vector<char> start(count, 0);
            for (int n : from) start[n] = 1;
            std::vector<int> blocked;
            for (size_t n = 0; n < count; ++n)
                if (subtreeOf[n] >= 0 && owner[n] < 0 && !start[n]) {
                    owner[n] = netIndex;
                    blocked.push_back(static_cast<int>(n));
                }
            std::vector<int> path = route(from, joins, netIndex);
            for (int n : blocked) owner[n] = -1;
            return path;
        };
        auto length = [&](const std::vector<int>& path) {
            double total = 0;
            for (size_t i = 1; i < path.size(); ++i) total += graph_.distanceAlong(path[i - 1], path[i]);
            return total;
        };

        std::vector<int> path = reach({subtrees[rest].root});
        if (!path.empty() && !subtrees[rest].staged) {
            double need = subtrees[latest].delay + delayPerUm_ * below[path.back()] - subtrees[rest].delay -
                          delayPerUm_ * length(path);
            int wanted = static_cast<int>(std::ceil(std::max(need, 0.0) / stageDelay_[0])) + engine_.rules.spareStages;
            const Node& towards = graph_.nodes[path.back()];
            std::vector<int> drops;
            bool found = stageRun(rest, wanted, towards.x, towards.y, drops);
            subtrees[rest].staged = true;
            if (found) {
                log << "net " << net.name << ": " << drops.size() << " stage sites above " << subtrees[rest].name;
                if (need > 0) log << ", " << need << " ps short of " << subtrees[latest].name << " at the first corner";
                log << "\n";
                path = reach({subtrees[rest].root});
            } else {
                log << "net " << net.name << ": no run of stage sites near " << subtrees[rest].name << "\n";
            }
        }
        if (path.empty()) {
            std::vector<int> from;
            for (size_t n = 0; n < count; ++n)
                if (subtreeOf[n] == rest && passable(static_cast<int>(n)) && owner[n] < 0) from.push_back(static_cast<int>(n));
            path = reach(from);
            if (path.empty())
                throw NoSolution("net " + net.name + ": no free reserved-track path joins " + subtrees[rest].name +
                                 " to the route of " + subtrees[latest].name);
            std::vector<int> up;
            for (int at = path.front(); at >= 0; at = parent[at]) up.push_back(at);
            for (size_t i = up.size() - 1; i > 0; --i) parent[up[i]] = up[i - 1];
            parent[path.front()] = -1;
            log << "net " << net.name << ": " << subtrees[rest].name << " joined away from its root\n";
        }
        for (size_t i = 0; i + 1 < path.size(); ++i) {
            parent[path[i]] = path[i + 1];
            subtreeOf[path[i]] = latest;
        }
        const Node& at = graph_.nodes[path.back()];
        log << "net " << net.name << ": the other loads join the route of " << subtrees[latest].name << " at " << at.x
            << " " << at.y << " over " << length(path) << " um, estimates " << subtrees[rest].delay << " and "
            << subtrees[latest].delay + delayPerUm_ * below[path.back()] << " ps\n";

        // What is left for the driver connection is the spine below the port
        subtrees[rest].alive = false;
        Subtree whole;
        whole.root = spine[1];
        subtrees.push_back(whole);
        if (forcedIndex >= 0) forcedBuffer_ = spine[forcedIndex];
    }

    // A rebuilt branch gets a run of stage sites at its root, as many as the
    // kept loads beside it are estimated to need plus the spare ones.
    if (branch) {
        int rest = -1;
        for (size_t i = 0; i < subtrees.size(); ++i)
            if (subtrees[i].alive) rest = static_cast<int>(i);
        Subtree& group = subtrees[rest];
        const Node& at = graph_.nodes[driverNode];
        const Node& root = graph_.nodes[group.root];
        double need = branch->need - group.delay - delayPerUm_ * (std::fabs(at.x - root.x) + std::fabs(at.y - root.y));
        int wanted = static_cast<int>(std::ceil(std::max(need, 0.0) / stageDelay_[0])) + engine_.rules.spareStages;
        std::vector<int> drops;
        if (!group.staged && stageRun(rest, wanted, at.x, at.y, drops)) {
            log << "net " << net.name << ": " << drops.size() << " stage sites above the rebuilt branch " << group.name;
            if (need > 0) log << ", " << need << " ps short of the kept loads at the first corner";
            log << "\n";
        }
    }

    // Driver connection
    int root = -1;
    for (auto& subtree : subtrees)
        if (subtree.alive) root = subtree.root;
    std::vector<int> blocked;
    for (size_t n = 0; n < count; ++n)
        if (subtreeOf[n] >= 0 && static_cast<int>(n) != root && owner[n] < 0) {
            owner[n] = netIndex;
            blocked.push_back(static_cast<int>(n));
        }
    int start = driverNode;
    if (!repeaterChain.empty()) {
        for (int n : repeaterChain) owner[n] = -1;
        for (size_t i = 1; i < repeaterChain.size(); ++i) parent[repeaterChain[i]] = repeaterChain[i - 1];
        for (int n : repeaterChain) {
            subtreeOf[n] = 0;
            if (n != repeaterChain.back() && owner[n] < 0) {
                owner[n] = netIndex;
                blocked.push_back(n);
            }
        }
        start = repeaterChain.back();
    }
    std::vector<int> starts = {start};
    if (branch && repeaterChain.empty())
        for (int join : branch->joins)
            if (join != start) starts.push_back(join);
    std::vector<int> path = start == root ? std::vector<int>{root} : route(starts, {root}, netIndex);
    if (branch && path.size() > 1) driverNode = path.front();
    for (int n : blocked) owner[n] = -1;
    if (path.empty()) {
        // The tree walls its root off from the driver: join it at the
        // nearest of its other nodes and turn the parents from there to
        // the old root round.
        std::vector<int> joins;
        for (size_t n = 0; n < count; ++n)
            if (subtreeOf[n] >= 0 && passable(static_cast<int>(n)) && owner[n] < 0) joins.push_back(static_cast<int>(n));
        path = route({start}, joins, netIndex);
        if (path.empty()) throw NoSolution("net " + net.name + ": no free reserved-track path from driver " + net.driver + " to its loads");
        std::vector<int> up;
        for (int at = path.back(); at >= 0; at = parent[at]) up.push_back(at);
        for (size_t i = up.size() - 1; i > 0; --i) parent[up[i]] = up[i - 1];
        parent[up.front()] = -1;
        root = path.back();
    }
    for (size_t i = path.size() - 1; i > 0; --i) parent[path[i]] = path[i - 1];
    parent[driverNode] = -1;
    if (!repeaterChain.empty()) forcedBuffer_ = repeaterChain[repeaterChain.size() - 2];
    if (repeaterChain.empty() && !branch) {
        int at = straightDrop(path);
        if (at >= 0) forcedBuffer_ = path[at];
    }
    for (int n : path) subtreeOf[n] = 0;
    return assemble(trunk, tree, driverNode, loads, parent, subtreeOf);
}

// Tree nodes from the driver down, over the graph nodes claimed for the net
Tree Builder::assemble(Trunk& trunk, Tree tree, int driverNode, const std::vector<NetLoad>& loads,
                       const std::vector<int>& parent, const std::vector<int>& subtreeOf) {
    const size_t count = graph_.nodes.size();
    std::vector<std::vector<int>> children(count);
    std::vector<int> members;
    for (size_t n = 0; n < count; ++n)
        if (subtreeOf[n] >= 0 && static_cast<int>(n) != driverNode && parent[n] >= 0) children[parent[n]].push_back(static_cast<int>(n));
    std::vector<int> index(count, -1);
    tree.nodes.push_back({});
    tree.nodes[0].node = driverNode;
    index[driverNode] = 0;
    for (size_t i = 0; i < tree.nodes.size(); ++i) {
        int g = tree.nodes[i].node;
        std::sort(children[g].begin(), children[g].end());
        for (int child : children[g]) {
            TreeNode node;
            node.node = child;
            node.parent = static_cast<int>(i);
            node.length = graph_.distanceAlong(g, child);
            node.via = graph_.nodes[g].partner == child;
            index[child] = static_cast<int>(tree.nodes.size());
            tree.nodes[i].children.push_back(index[child]);
            tree.nodes.push_back(node);
        }
    }
    for (auto& load : loads)
        for (int candidate : load.candidates)
            if (index[candidate] >= 0) {
                TreeNode& node = tree.nodes[index[candidate]];
                if (load.sink >= 0 && graph_.nodes[candidate].sink != load.sink) continue;
                node.sink = load.sink;
                node.mux = load.mux;
                node.pin = load.pin;
                if (load.mux >= 0) {
                    const PinDrop& drop = trunk.muxPins.at({load.mux, load.pin});
                    node.pinX = drop.x;
                    node.pinY = drop.y;
                }
            }
    for (auto& node : tree.nodes) owner[node.node] = tree.net;
    return tree;
}


void Builder::buffer(Tree& tree, int netIndex, const std::vector<char>* fixed) {
    const ClockNet& net = problem_.nets[netIndex];
    const auto& models = engine_.models;
    const size_t count = tree.nodes.size();
    const double target = engine_.slewTarget;
    const int corners = static_cast<int>(models.corners.size());

    auto layerOf = [&](const TreeNode& n) -> const Layer& {
        return problem_.layer(graph_.tracks[graph_.nodes[n.node].track].layer);
    };
    auto edgeR = [&](const TreeNode& n) {
        if (n.via) {
            int lower = std::min(problem_.layer(graph_.verticalLayer).index, problem_.layer(graph_.horizontalLayer).index);
            const ViaRule* rule = problem_.via(lower);
            return rule ? rule->resistance : 0.0;
        }
        return layerOf(n).resistance * n.length;
    };
    auto edgeC = [&](const TreeNode& n) { return n.via ? 0.0 : layerOf(n).capacitance * n.length; };

    // Drives `option` from a buffer (or the tree's driver) within the design
    // slew at every corner.
    auto drives = [&](const LibCell* const* cells, const std::string& input, const std::string& output,
                      const Option& option, double stubR, double stubC) {
        for (int k = 0; k < corners; ++k) {
            const TimingArc* arc = combinationalArc(*cells[k], input, output);
            const LibPin* out = cells[k]->pin(output);
            double load = option.cap + stubC;
            double limit = out->maxCapacitance > 0 ? out->maxCapacitance : 1e9;
            if (problem_.capLimit > 0) limit = std::min(limit, problem_.capLimit);
            if (load > limit) return false;
            double slew = std::max(arc->riseTransition.lookup(target, load), arc->fallTransition.lookup(target, load));
            double elm = option.elm + stubR * load;
            if (std::sqrt(slew * slew + std::pow(kLn9 * elm, 2)) > target) return false;
        }
        return true;
    };

    std::vector<int> order;
    order.push_back(0);
    for (size_t i = 0; i < order.size(); ++i)
        for (int child : tree.nodes[order[i]].children) order.push_back(child);

    std::vector<std::vector<Option>> options(count);
    for (auto it = order.rbegin(); it != order.rend(); ++it) {
        int index = *it;
        const TreeNode& n = tree.nodes[index];
        const bool kept = fixed && (*fixed)[index];
        std::vector<Option> combined(1);
        if (n.sink >= 0) {
            combined[0].cap = models.sinkCap[0][n.sink];
            combined[0].elm = engine_.sinkAccessR(n.sink) * combined[0].cap;
            combined[0].pins = 1;
        } else if (n.mux >= 0) {
            const LibPin* pin = models.cells[0].at(problem_.muxes[n.mux].cell)->pin(n.pin);
            combined[0].cap = pin->riseCap() + engine_.accessC();
            combined[0].elm = engine_.accessR() * pin->riseCap();
            combined[0].pins = 1;
        }
        for (size_t k = 0; k < n.children.size(); ++k) {
            int child = n.children[k];
            const TreeNode& c = tree.nodes[child];
            double r = edgeR(c), cap = edgeC(c);
            std::vector<Option> next;
            Option fastest;
            fastest.elm = -1;
            for (auto& partial : combined)
                for (size_t o = 0; o < options[child].size(); ++o) {
                    const Option& below = options[child][o];
                    Option merged = partial;
                    merged.cap += below.cap + cap;
                    merged.elm = std::max(partial.elm, below.elm + r * (0.5 * cap + below.cap));
                    merged.cost += below.cost;
                    merged.pins += below.pins;
                    merged.bufferOnly = n.children.size() == 1 && n.sink < 0 && n.mux < 0 && below.bufferOnly;
                    merged.pick.push_back(static_cast<int>(o));
                    if (kLn9 * merged.elm <= target) next.push_back(merged);
                    else if (fastest.elm < 0 || merged.elm < fastest.elm) fastest = merged;
                }
            // A kept net cannot be given other buffers, so it is carried on
            // over the slew target and the final timing reports it.
            if (next.empty() && kept && fastest.elm >= 0) next.push_back(fastest);
            prune(next, 40);
            combined.swap(next);
        }

        // Buffer drop: straight through on the vertical layer, one child
        bool straight = false;
        if (index != 0 && (bufferSite(n.node) || n.node == forcedBuffer_) && n.children.size() == 1 && n.sink < 0 &&
            n.mux < 0) {
            const TreeNode& child = tree.nodes[n.children[0]];
            const TreeNode& up = tree.nodes[n.parent];
            straight = !child.via && !n.via && graph_.nodes[child.node].track == graph_.nodes[n.node].track &&
                       graph_.nodes[up.node].track == graph_.nodes[n.node].track;
        }
        bool forced = n.node == forcedBuffer_;
        std::vector<Option> all = forced ? std::vector<Option>() : combined;
        if (kept) {
            all = n.buffer.empty() ? combined : std::vector<Option>();
            straight = false;
        }
        // The options below a buffer of this cell here, those it drives
        // within the slew unless `any`
        auto bufferOptions = [&](const BufferCell& buffer, bool any) {
            std::vector<const LibCell*> cells;
            for (int k = 0; k < corners; ++k) cells.push_back(models.cells[k].at(buffer.name));
            double inputCap = cells[0]->pin(buffer.input)->riseCap();
            for (auto& option : combined) {
                if (!any && !drives(cells.data(), buffer.input, buffer.output, option, engine_.accessR(), engine_.accessC()))
                    continue;
                Option buffered = option;
                buffered.cap = inputCap + engine_.accessC();
                buffered.elm = engine_.accessR() * inputCap;
                buffered.cost = option.cost + inputCap + 0.05;
                buffered.pins = 1;
                buffered.bufferOnly = true;
                buffered.buffer = buffer.name;
                all.push_back(buffered);
            }
        };
        if (kept && !n.buffer.empty()) {
            bufferOptions(*problem_.buffer(n.buffer), false);
            if (all.empty()) bufferOptions(*problem_.buffer(n.buffer), true);
        }
        if (straight) {
            for (auto& buffer : problem_.buffers) {
                Placement placement;
                if (placeAt(n.node, buffer.name, placement)) bufferOptions(buffer, false);
            }
        }
        // A port's repeater may find no straight drop; the port slew check
        // at the root still holds then.
        if (forced && all.empty() && tree.sourceMux < 0) all = combined;
        prune(all, 40);
        options[index] = all;
    }

    // Root choice
    int chosen = -1;
    double bestCost = 1e18;
    // The port's own slew is counted first. A tree that only meets the
    // design slew without it is still taken, and the final timing, which
    // counts it, reports the pin.
    for (int strict = 1; strict >= 0 && chosen < 0; --strict)
    for (size_t o = 0; o < options[0].size(); ++o) {
        const Option& option = options[0][o];
        bool ok;
        if (tree.sourceMux >= 0) {
            const Mux& mux = problem_.muxes[tree.sourceMux];
            std::vector<const LibCell*> cells;
            for (int k = 0; k < corners; ++k) cells.push_back(models.cells[k].at(mux.cell));
            ok = option.bufferOnly && option.pins == 1;
            for (auto& input : mux.inputByClock)
                ok = ok && drives(cells.data(), input.second, mux.output, option, engine_.accessR(), engine_.accessC());
        } else {
            double slew = strict ? problem_.inputSlew(net.driver) : 0.0;
            ok = std::hypot(slew, kLn9 * option.elm) <= target;
        }
        if (ok && option.cost < bestCost) {
            bestCost = option.cost;
            chosen = static_cast<int>(o);
        }
    }
    if (chosen < 0 && fixed)
        for (size_t o = 0; o < options[0].size(); ++o)
            if (chosen < 0 || options[0][o].elm < options[0][chosen].elm) chosen = static_cast<int>(o);
    if (chosen < 0) {
        // Name the load farthest from any buffer site on its path.
        std::string worst;
        double worstLength = -1;
        for (size_t i = 0; i < count; ++i) {
            if (tree.nodes[i].sink < 0 && tree.nodes[i].mux < 0) continue;
            double length = 0;
            for (int at = static_cast<int>(i); at > 0 && !graph_.nodes[tree.nodes[at].node].drop; at = tree.nodes[at].parent)
                length += tree.nodes[at].length;
            if (length > worstLength) {
                worstLength = length;
                const TreeNode& n = tree.nodes[i];
                worst = n.sink >= 0 ? problem_.sinks[n.sink].name : problem_.muxes[n.mux].instance + "/" + n.pin;
            }
        }
        std::ostringstream message;
        message << "net " << net.name << ": no buffering meets the " << problem_.slewLimit << " ps slew limit; load "
                << worst << " lies " << worstLength << " um of track from the nearest buffer site";
        message << " (or no buffer site lies close to the " << (tree.sourceMux >= 0 ? "mux output)" : "port)");
        throw NoSolution(message.str());
    }

    // Apply from the root down
    std::vector<int> pick(count, -1);
    pick[0] = chosen;
    for (int index : order) {
        const Option& option = options[index][pick[index]];
        TreeNode& n = tree.nodes[index];
        if (!option.buffer.empty() && !(fixed && (*fixed)[index])) {
            // A neighbouring buffer placed first may have taken the sites;
            // the nearest size that still fits takes its place.
            const double wanted = models.cells[0].at(option.buffer)->pin(problem_.buffer(option.buffer)->input)->riseCap();
            std::vector<const BufferCell*> sizes;
            for (auto& buffer : problem_.buffers) sizes.push_back(&buffer);
            std::stable_sort(sizes.begin(), sizes.end(), [&](const BufferCell* a, const BufferCell* b) {
                return std::fabs(models.cells[0].at(a->name)->pin(a->input)->riseCap() - wanted) <
                       std::fabs(models.cells[0].at(b->name)->pin(b->input)->riseCap() - wanted);
            });
            for (const BufferCell* size : sizes) {
                Placement placement;
                if (!placeAt(n.node, size->name, placement)) continue;
                n.buffer = size->name;
                n.placement = placement;
                sites.occupy(placement, size->width);
                break;
            }
        }
        for (size_t k = 0; k < n.children.size(); ++k) pick[n.children[k]] = option.pick[k];
    }
}

// The timer adds a port's wire slew to its input transition, which the
// buffering options do not see. Where the port's run breaks the slew target,
// a buffer goes on the farthest straight drop of the run that brings both
// halves within it.
void Builder::splitPortRun(Trunk& trunk, int t) {
    Tree& tree = trunk.trees[t];
    const double portSlew = problem_.inputSlew(problem_.nets[tree.net].driver);
    const double target = engine_.slewTarget;
    const int corners = static_cast<int>(engine_.models.corners.size());
    auto worstSlew = [&](int index) {
        double worst = 0;
        for (int k = 0; k < corners; ++k) {
            TreeTiming timing = engine_.time(tree, k, 0, 0, portSlew, portSlew, "");
            worst = std::max(worst, timing.maxSlew[index]);
        }
        return worst;
    };
    if (worstSlew(0) <= target) return;

    // Run from the port to its first buffer or branch
    std::vector<int> run;
    for (int at = 0; tree.nodes[at].children.size() == 1;) {
        at = tree.nodes[at].children[0];
        const TreeNode& n = tree.nodes[at];
        if (!n.buffer.empty() || n.sink >= 0 || n.mux >= 0) break;
        run.push_back(at);
    }

    // Smallest input first
    std::vector<const BufferCell*> bySize;
    for (auto& buffer : problem_.buffers) bySize.push_back(&buffer);
    auto inputCap = [&](const BufferCell* buffer) {
        return engine_.models.cells[0].at(buffer->name)->pin(buffer->input)->riseCap();
    };
    std::stable_sort(bySize.begin(), bySize.end(),
                     [&](const BufferCell* a, const BufferCell* b) { return inputCap(a) > inputCap(b); });

    for (auto it = run.rbegin(); it != run.rend(); ++it) {
        TreeNode& n = tree.nodes[*it];
        if (!bufferSite(n.node) || n.children.size() != 1 || n.via) continue;
        const TreeNode& child = tree.nodes[n.children[0]];
        const TreeNode& up = tree.nodes[n.parent];
        int track = graph_.nodes[n.node].track;
        if (child.via || graph_.nodes[child.node].track != track || graph_.nodes[up.node].track != track) continue;
        for (const BufferCell* buffer : bySize) {
            Placement placement;
            if (!placeAt(n.node, buffer->name, placement)) continue;
            n.buffer = buffer->name;
            n.placement = placement;
            if (worstSlew(0) <= target && worstSlew(*it) <= target) {
                sites.occupy(placement, buffer->width);
                return;
            }
            n.buffer.clear();
        }
    }
}


const BufferCell& Builder::stageCell() const {
    const BufferCell* smallest = &problem_.buffers.front();
    for (auto& buffer : problem_.buffers)
        if (engine_.models.cells[0].at(buffer.name)->pin(buffer.input)->riseCap() <
            engine_.models.cells[0].at(smallest->name)->pin(smallest->input)->riseCap())
            smallest = &buffer;
    return *smallest;
}

bool Builder::fitsEveryBuffer(int node) const {
    if (!graph_.nodes[node].drop) return false;
    for (auto& buffer : problem_.buffers) {
        Placement placement;
        if (!placeAt(node, buffer.name, placement)) return false;
    }
    return true;
}

// Nearest run of up to `wanted` buffer drops on one vertical track, found by
// expanding over free track from `starts`. The chain holds the run's nodes
// from one node beyond its far drop inwards, and the route leads from its
// inner end back to a start. Runs found within `slack` um of the first are
// compared by their number of drops.
bool Builder::dropRun(const std::vector<int>& starts, int wanted, double slack, double towardsX, double towardsY,
                      std::vector<int>& chainOut,
                      std::vector<int>& dropsOut, std::vector<int>& routeOut) const {
    auto free = [&](int n) { return owner[n] < 0 && passable(n); };
    chainOut.clear();
    dropsOut.clear();
    const size_t count = graph_.nodes.size();
    std::vector<double> distance(count, std::numeric_limits<double>::infinity());
    std::vector<int> previous(count, -1);
    std::vector<char> start(count, 0);
    using Entry = std::pair<double, int>;
    std::priority_queue<Entry, std::vector<Entry>, std::greater<Entry>> heap;
    for (int p : starts) {
        distance[p] = 0;
        start[p] = 1;
        heap.push({0, p});
    }

    // A run of drops going away from `from` through `drop`, entry first.
    // Stage cells drive the track between drops, so a run ends at a gap
    // longer than kRunGap.
    auto run = [&](int from, int drop, std::vector<int>& chain, std::vector<int>& drops) {
        std::vector<int> path;
        for (int at = drop; at >= 0; at = previous[at]) path.push_back(at);
        const auto& list = graph_.tracks[graph_.nodes[drop].track].nodes;
        int at = static_cast<int>(std::find(list.begin(), list.end(), drop) - list.begin());
        int before = static_cast<int>(std::find(list.begin(), list.end(), from) - list.begin());
        int step = before < at ? 1 : -1;
        std::vector<int> nodes, usable;
        for (int i = at; i >= 0 && i < static_cast<int>(list.size()); i += step) {
            int n = list[i];
            if (!free(n)) break;
            if (n != drop && std::find(path.begin(), path.end(), n) != path.end()) break;
            if (!usable.empty() && graph_.distanceAlong(nodes[usable.back()], n) > kRunGap) break;
            nodes.push_back(n);
            if (static_cast<int>(usable.size()) == wanted) break;
            if (fitsEveryBuffer(n) && bufferSite(n)) usable.push_back(static_cast<int>(nodes.size()) - 1);
        }
        while (!usable.empty() && usable.back() + 1 >= static_cast<int>(nodes.size())) usable.pop_back();
        chain.clear();
        drops.clear();
        if (usable.empty()) return 0;
        int last = usable.back();
        for (int i = last + 1; i >= 0; --i) chain.push_back(nodes[i]);
        for (int i = static_cast<int>(usable.size()) - 1; i >= 0; --i) drops.push_back(last + 1 - usable[i]);
        return static_cast<int>(drops.size());
    };

    int bestDrop = -1;
    double firstDistance = 0, bestScore = 0;
    while (!heap.empty()) {
        auto [d, node] = heap.top();
        heap.pop();
        if (d > distance[node]) continue;
        if (bestDrop >= 0 && d > firstDistance + slack) break;
        const Node& g = graph_.nodes[node];
        int from = previous[node];
        // The drop must not sit right next to the pin, so that a detour can
        // leave the track between them.
        bool besideStart = from >= 0 && start[from];
        if (g.drop && from >= 0 && !besideStart && graph_.nodes[from].track == g.track && graph_.tracks[g.track].vertical) {
            std::vector<int> chain, drops;
            int found = run(from, node, chain, drops);
            // A run whose entry lies towards the rest of the net keeps the
            // tree above short. Each drop short of the wanted count costs
            // about the track that a stage would need.
            const Node& entry = graph_.nodes[chain.empty() ? node : chain.front()];
            double score = d + std::fabs(entry.x - towardsX) + std::fabs(entry.y - towardsY) + kRunGap * (wanted - found);
            if (found > 0 && (bestDrop < 0 || score < bestScore)) {
                if (bestDrop < 0) firstDistance = d;
                chainOut = chain;
                dropsOut = drops;
                bestDrop = node;
                bestScore = score;
            }
        }
        if (!start[node] && !passable(node)) continue;
        for (const Edge& edge : graph_.adjacency[node]) {
            int next = edge.to;
            if (!free(next)) continue;
            double step = edge.length + (edge.via ? kViaPenalty : 0);
            if (d + step < distance[next] - 1e-12) {
                distance[next] = d + step;
                previous[next] = node;
                heap.push({distance[next], next});
            }
        }
    }
    if (bestDrop < 0) return false;
    routeOut.clear();
    for (int at = bestDrop; at >= 0; at = previous[at]) routeOut.push_back(at);
    return true;
}

Trunk Builder::start() {
    Trunk trunk;
    attachPins(trunk);
    markChannels();
    return trunk;
}

// Mux output nets first, so that the nets above see the latency behind the
// mux. Then the port nets with the fewest loads, whose short runs would
// otherwise be walled off by the big trees.
std::vector<int> Builder::order() const {
    std::vector<int> result;
    for (int pass = 0; pass < 2; ++pass)
        for (int n = 0; n < static_cast<int>(problem_.nets.size()); ++n) {
            bool fromMux = problem_.nets[n].driver.find('/') != std::string::npos;
            if ((pass == 0) == fromMux) result.push_back(n);
        }
    auto ports = std::find_if(result.begin(), result.end(), [&](int n) {
        return problem_.nets[n].driver.find('/') == std::string::npos;
    });
    std::stable_sort(ports, result.end(), [&](int a, int b) {
        return problem_.nets[a].loads.size() < problem_.nets[b].loads.size();
    });
    return result;
}

int Builder::addBranch(Trunk& trunk, int t, int at, const Branch& branch, std::ostream& log) {
    forcedBuffer_ = -1;
    Tree below = topology(trunk, trunk.trees[t].net, log, &branch);
    Tree& tree = trunk.trees[t];
    // Tree nodes come parent first, so each new parent is placed already.
    std::vector<int> index(below.nodes.size(), -1);
    index[0] = at;
    for (size_t i = 0; i < tree.nodes.size(); ++i)
        if (tree.nodes[i].node == below.nodes[0].node) index[0] = static_cast<int>(i);
    for (size_t i = 1; i < below.nodes.size(); ++i) {
        TreeNode node = below.nodes[i];
        node.parent = index[node.parent];
        node.children.clear();
        index[i] = static_cast<int>(tree.nodes.size());
        tree.nodes[node.parent].children.push_back(index[i]);
        tree.nodes.push_back(node);
    }
    return static_cast<int>(below.nodes.size()) - 1;
}

void Builder::bufferAround(Trunk& trunk, int t, const std::vector<char>& fixed) {
    forcedBuffer_ = -1;
    buffer(trunk.trees[t], trunk.trees[t].net, &fixed);
}

int Builder::addTree(Trunk& trunk, int net, std::ostream& log) {
    auto draw = [&](std::ostream& out) {
        forcedBuffer_ = -1;
        Tree tree = topology(trunk, net, out);
        if (tree.sourceMux >= 0) {
            const Mux& mux = problem_.muxes[tree.sourceMux];
            const PinDrop& drop = trunk.muxPins.at({tree.sourceMux, mux.output});
            tree.driverPinX = drop.x;
            tree.driverPinY = drop.y;
        }
        buffer(tree, net);
        trunk.trees.push_back(std::move(tree));
        int t = static_cast<int>(trunk.trees.size()) - 1;
        if (trunk.trees[t].sourceMux < 0) splitPortRun(trunk, t);
        return t;
    };

    // A latency-first tree is drafted first, and each buffered draft gives
    // the delay per um from the driver to its latest load, which the next
    // draft is drawn with. The line that the buffering would draw alone is
    // far faster than the trunk, whose taps load its repeaters. The drafts
    // need not settle, so where the last two differ by more than a twentieth
    // the tree is drawn with their mean.
    lineDelay_ = 0;
    std::vector<double> drafted;
    for (int pass = 0; pass < kDrafts && engine_.rules.latencyFirst; ++pass) {
        std::vector<int> ownerBefore = owner;
        SiteMap sitesBefore = sites;
        std::ostringstream quiet;
        int t = draw(quiet);
        const Tree& tree = trunk.trees[t];
        std::string pin = tree.sourceMux >= 0 ? problem_.muxes[tree.sourceMux].inputByClock.begin()->second : "";
        double slew = tree.sourceMux >= 0 ? 30 : problem_.inputSlew(problem_.nets[net].driver);
        TreeTiming timing = engine_.time(tree, 0, 0, 0, slew, slew, pin);
        for (size_t i = 0; i < tree.nodes.size(); ++i) {
            if (tree.nodes[i].node != latestLoad_) continue;
            double length = 0;
            for (int at = static_cast<int>(i); at > 0; at = tree.nodes[at].parent) length += tree.nodes[at].length;
            if (length > 0) drafted.push_back(timing.rise[i] / length);
        }
        trunk.trees.pop_back();
        owner = ownerBefore;
        sites = sitesBefore;
        if (drafted.empty()) break;
        lineDelay_ = drafted.back();
        if (drafted.size() >= 2) {
            double before = drafted[drafted.size() - 2];
            if (std::fabs(lineDelay_ - before) <= 0.05 * before) break;
            if (pass + 1 == kDrafts) lineDelay_ = 0.5 * (lineDelay_ + before);
        }
    }
    if (lineDelay_ > 0) log << "net " << problem_.nets[net].name << ": trunk drawn at " << lineDelay_ << " ps per um\n";
    return draw(log);
}

Tree replacePath(const Tree& tree, const Graph& graph, int upper, int lower, const std::vector<int>& path) {
    return replacePaths(tree, graph, {{upper, lower, path}});
}

// Every side is taken off before any is laid, because a side's new path may
// run over nodes that another side held before it was moved.
Tree replacePaths(const Tree& tree, const Graph& graph, const std::vector<PathChange>& changes) {
    // Parent and attributes by graph node
    std::map<int, int> parentOf;
    std::map<int, const TreeNode*> attributes;
    for (size_t i = 0; i < tree.nodes.size(); ++i) {
        const TreeNode& n = tree.nodes[i];
        parentOf[n.node] = n.parent >= 0 ? tree.nodes[n.parent].node : -1;
        attributes[n.node] = &n;
    }
    std::set<int> laid;
    for (auto& change : changes)
        for (int at = tree.nodes[change.lower].parent; at != change.upper && at >= 0; at = tree.nodes[at].parent)
            parentOf.erase(tree.nodes[at].node);
    for (auto& change : changes) {
        for (size_t i = 1; i < change.path.size(); ++i) parentOf[change.path[i]] = change.path[i - 1];
        for (size_t i = 1; i + 1 < change.path.size(); ++i) laid.insert(change.path[i]);
    }

    std::map<int, std::vector<int>> children;
    for (auto& entry : parentOf)
        if (entry.second >= 0) children[entry.second].push_back(entry.first);
    Tree result;
    result.net = tree.net;
    result.sourceMux = tree.sourceMux;
    result.driverPinX = tree.driverPinX;
    result.driverPinY = tree.driverPinY;
    result.nodes.push_back(tree.nodes[0]);
    result.nodes[0].children.clear();
    for (size_t i = 0; i < result.nodes.size(); ++i) {
        int g = result.nodes[i].node;
        auto& list = children[g];
        std::sort(list.begin(), list.end());
        for (int child : list) {
            TreeNode node;
            auto kept = attributes.find(child);
            if (kept != attributes.end() && !laid.count(child)) node = *kept->second;
            node.node = child;
            node.parent = static_cast<int>(i);
            node.children.clear();
            node.via = graph.nodes[g].partner == child;
            node.length = node.via ? 0 : graph.distanceAlong(g, child);
            result.nodes[i].children.push_back(static_cast<int>(result.nodes.size()));
            result.nodes.push_back(node);
        }
    }
    return result;
}

}  // namespace dome
